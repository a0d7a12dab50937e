// Control of the slice, from the lookup pipeline to the fragment, fill and eviction jobs.
module rop_control #(
  parameter int LANES = rop_pkg::DECOMP_LANES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // PIN STAGE AND QUEUE
  input  logic          pin_valid,
  input  logic          queue_empty,
  input  logic [7:0]    queue_head_stamp,
  output logic [7:0]    arrival_stamp,

  // LOOKUP HEAD
  input  logic          head_valid,
  input  logic [23:0]   head_block,
  input  logic [31:0]   head_color,
  input  logic [3:0]    head_rate,
  input  logic [7:0]    head_stamp,
  input  logic [63:0]   head_mask,
  input  logic          head_full,
  input  logic [31:0]   lookup_hits,
  output logic          head_take,

  // TABLE COMMANDS
  output logic [31:0]   cmd_slot,
  output logic          cmd_alloc,
  output logic          cmd_free,
  output logic [23:0]   cmd_block,
  output logic          cmd_written,
  output logic [63:0]   cmd_set,
  output logic          cmd_hold,
  output logic          cmd_unhold,
  output logic [31:0]   cmd_color,
  output logic          cmd_rate,
  output logic [3:0]    cmd_rate_value,
  output logic          cmd_fill_done,
  output logic          cmd_touch,

  // TABLE STATUS AND READ PORT
  input  logic          rsp_valid,
  input  logic          free_any,
  input  logic [31:0]   free_slot,
  input  logic [4:0]    free_index,
  input  logic          fill_any,
  input  logic [31:0]   fill_slot,
  input  logic [4:0]    fill_index,
  input  logic          victim_ok,
  input  logic [4:0]    victim_index,
  input  logic          any_valid,
  input  logic [31:0]   held,
  output logic [31:0]   read_slot,
  input  logic [23:0]   read_block,
  input  logic [1:0]    read_state,
  input  logic [31:0]   read_color,
  input  logic [23:0]   read_steps,
  input  logic [63:0]   read_written,
  input  logic [3:0]    read_rate,
  input  logic          read_held,

  // TILE BUFFER
  output logic          issue_valid,
  input  logic          issue_ready,
  output logic [6:0]    issue_row,
  output logic          issue_half,
  output logic [7:0]    issue_read_banks,
  output logic [7:0]    issue_write_banks,
  output logic [15:0]   issue_cover,
  output logic [15:0]   issue_fill,
  output logic [31:0]   issue_color,
  output logic [31:0]   issue_base,
  output logic [23:0]   issue_steps,
  output logic          issue_ref,
  output logic          issue_test,
  output logic          issue_drain,
  output logic          issue_mark,
  output logic [7:0]    issue_stamp,
  input  logic          read_valid,
  input  logic          read_frag_done,
  input  logic [7:0]    read_stamp,
  input  logic          drain_busy,
  input  logic          merge_valid,
  input  logic          merge_frag_done,
  input  logic [7:0]    merge_stamp,

  // ENCODER
  input  logic [31:0]   enc_base,
  input  logic [23:0]   enc_steps,
  input  logic          enc_steps_ok,
  input  logic          enc_ref_done,
  input  logic          enc_test_done,
  input  logic          enc_fit,
  input  logic          enc_flat,

  // DRAIN
  input  logic          credit_ok,
  output logic          beat_issue,
  output logic [23:0]   evict_block,

  // REQUESTS
  output logic          push,
  output logic [4:0]    push_slot,
  output logic [23:0]   push_block,
  output logic [61:0]   push_data,
  input  logic          req_space,
  input  logic          req_close_idle,    // every pushed close has been sent

  // FLUSH AND STATUS
  input  logic          flush,
  input  logic          req_empty,
  input  logic          req_credits_home,
  input  logic          wr_credits_home,
  output logic          idle,
  output logic          event_decomp,
  output logic          event_drain,
  output logic          event_compress,
  output logic [7:0]    max_wait
);

  localparam int CHUNKS     = 64 / LANES;
  localparam int ROW_CHUNKS = 16 / LANES;
  localparam int CHUNK_W    = (CHUNKS == 8) ? 3 : 2;

  typedef enum logic [3:0] {
    IDLE,
    FRAG,
    DECOMP,
    FILL_READ,
    FILL,
    SETTLE,
    EV_READ,
    EV_KIND,
    EV_REF,
    EV_REF_WAIT,
    EV_TEST,
    EV_TEST_WAIT,
    EV_CLOSE,
    EV_DRAIN,
    EV_END
  } mode_t;

  typedef enum logic [1:0] {
    CLOSE_HELD,
    CLOSE_ENCODED,
    CLOSE_RAW
  } close_t;

  function automatic logic [7:0] pair_any(input logic [15:0] samples);
    for (int b = 0; b < 8; b++) begin
      pair_any[b] = samples[2*b] | samples[2*b+1];
    end
  endfunction

  function automatic logic [7:0] pair_partial(input logic [15:0] samples);
    for (int b = 0; b < 8; b++) begin
      pair_partial[b] = samples[2*b] ^ samples[2*b+1];
    end
  endfunction

  function automatic logic single(input logic [3:0] quads);
    single = quads != 4'd0 && (quads & (quads - 4'd1)) == 4'd0;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    encode = '0;
    for (int j = 0; j < 32; j++) begin
      if (onehot[j]) begin
        encode = encode | 5'(j);
      end
    end
  endfunction

  mode_t       mode;
  logic [2:0]  chunk;
  logic [31:0] job_slot;
  logic [4:0]  job_index;
  logic [2:0]  settle;
  logic        evict_demand;
  close_t      close_kind;
  mode_t       mode_next;
  logic [2:0]  chunk_next;
  logic [31:0] job_slot_next;
  logic [4:0]  job_index_next;
  logic [2:0]  settle_next;
  logic        evict_demand_next;
  close_t      close_kind_next;

  // READ PORT
  // The port follows the L3 fragment's slot outside jobs and the job's slot in them. Its select
  // and the fields that steer jobs are registered, so a job waits one cycle after choosing a slot.
  logic [31:0] port_slot;
  logic [63:0] port_written;
  logic [1:0]  port_state;
  logic        port_held;

  // LOOKUP STAGE 2: HIT VECTOR
  logic         l2_valid;
  logic [23:0]  l2_block;
  logic [31:0]  l2_color;
  logic [3:0]   l2_rate;
  logic [63:0]  l2_mask;
  logic         l2_full;
  logic [7:0]   l2_stamp;
  logic [31:0]  l2_hits;
  logic [31:0]  l2_hits_fixed;
  logic [3:0]   l2_quads;
  logic         l2_accept;

  // LOOKUP STAGE 3: ACTION
  logic         l3_valid;
  logic [23:0]  l3_block;
  logic [31:0]  l3_color;
  logic [3:0]   l3_rate;
  logic [63:0]  l3_mask;
  logic [3:0]   l3_quads;
  logic         l3_quads_one;                 // one quad left
  logic         l3_full;
  logic [7:0]   l3_stamp;
  logic         l3_hit;
  logic [31:0]  l3_slot;
  logic         l3_held;
  logic         l3_accept;
  logic         l3_done;

  // A change of one slot's block in this cycle is applied to the hit vectors in flight
  logic [31:0] change_slots;

  assign change_slots  = (cmd_alloc || cmd_free) ? cmd_slot : 32'd0;
  assign l2_hits_fixed = (l2_hits & ~change_slots) | (cmd_alloc && l2_block == cmd_block ? cmd_slot : 32'd0);

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign l2_quads[q] = |l2_mask[16*q +: 16];
  end

  // Hit and held flags of the fragment entering L3. Only the commanded slot can change in this
  // cycle, so the other slots are reduced early and the command's late terms enter last.
  logic l2_hit_fixed;
  logic l2_held_fixed;
  logic other_hit;
  logic other_held;
  logic command_hit;
  logic command_held;

  assign other_hit     = |(l2_hits & ~cmd_slot);
  assign other_held    = |(l2_hits & ~cmd_slot & held);
  assign command_hit   = (cmd_alloc || cmd_free) ? (cmd_alloc && l2_block == cmd_block) : |(l2_hits & cmd_slot);
  assign command_held  = cmd_hold || (|(held & cmd_slot) && !cmd_unhold && !cmd_alloc);
  assign l2_hit_fixed  = other_hit || command_hit;
  assign l2_held_fixed = other_held || (command_hit && command_held);

  assign l3_accept = !l3_valid || l3_done;
  assign l2_accept = !l2_valid || l3_accept;
  assign head_take = head_valid && l2_accept;

  // The stage registers hold while the stage ahead is busy. Their wide fields are clock gated,
  // so the late accept drives one gate enable instead of a hold multiplexer in every bit.
  logic l2_clk;
  logic l3_clk;

  rop_clock_gate u_l2_gate (
    .clk(clk),
    .enable(l2_accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(l2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_hits  <= '0;
    end else if (l2_accept) begin
      l2_valid <= head_valid;
      l2_hits  <= lookup_hits;
    end else begin
      l2_hits  <= l2_hits_fixed;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      l2_block <= '0;
      l2_color <= '0;
      l2_rate  <= '0;
      l2_mask  <= '0;
      l2_full  <= 1'b0;
      l2_stamp <= '0;
    end else begin
      l2_block <= head_block;
      l2_color <= head_color;
      l2_rate  <= head_rate;
      l2_mask  <= head_mask;
      l2_full  <= head_full;
      l2_stamp <= head_stamp;
    end
  end

  // L3 TARGET QUAD AND SLOT
  logic [3:0]  quad_onehot;
  logic [1:0]  quad;
  logic        quad_last;
  logic [15:0] quad_mask;
  logic [4:0]  l3_index;
  logic [4:0]  write_index;

  assign quad_onehot = l3_quads & (~l3_quads + 4'd1);
  assign quad        = {quad_onehot[3] | quad_onehot[2], quad_onehot[3] | quad_onehot[1]};
  assign quad_last   = l3_quads_one;
  assign quad_mask   = l3_mask[16*quad +: 16];
  assign l3_index    = encode(l3_slot);
  assign write_index = l3_hit ? l3_index : free_index;

  // CHUNK GEOMETRY
  logic [1:0]  chunk_quad;
  logic        chunk_half;
  logic [15:0] chunk_samples;
  logic [7:0]  chunk_banks;
  logic        chunk_last;
  logic [CHUNK_W-1:0] decomp_chunk;
  logic [1:0]  decomp_quad;
  logic        decomp_half;
  logic [15:0] decomp_samples;
  logic [15:0] decomp_cover;

  if (ROW_CHUNKS == 1) begin : g_full_rows
    assign chunk_quad     = chunk[1:0];
    assign chunk_half     = 1'b0;
    assign chunk_samples  = 16'hFFFF;
    assign chunk_banks    = 8'hFF;
    assign decomp_quad    = decomp_chunk;
    assign decomp_half    = 1'b0;
    assign decomp_samples = 16'hFFFF;
  end else begin : g_half_rows
    assign chunk_quad     = chunk[2:1];
    assign chunk_half     = chunk[0];
    assign chunk_samples  = chunk[0] ? 16'hFF00 : 16'h00FF;
    assign chunk_banks    = chunk[0] ? 8'hF0 : 8'h0F;
    assign decomp_quad    = decomp_chunk[2:1];
    assign decomp_half    = decomp_chunk[0];
    assign decomp_samples = decomp_chunk[0] ? 16'hFF00 : 16'h00FF;
  end

  assign chunk_last   = chunk == 3'(CHUNKS - 1);
  assign decomp_chunk = (mode == DECOMP) ? chunk[CHUNK_W-1:0] : '0;
  assign decomp_cover = l3_mask[16*decomp_quad +: 16] & decomp_samples;

  // FILL CHUNK
  // Every chunk is issued, so the issue does not wait on the read port. A chunk whose samples
  // are all written enables no bank.
  logic [15:0] fill_samples;
  logic        fill_skip;

  assign fill_samples = chunk_samples & ~port_written[16*chunk_quad +: 16];

  // A slot can be written in full between its open's answer and its fill, by fragments or by
  // the decompression of a constant held from a full cover. Its fill then ends before the first
  // chunk, is not counted as a pass, and the slot keeps only the state of the answer.
  assign fill_skip = mode == FILL && chunk == 3'd0 && &port_written;

  // DRAIN BEAT
  logic [15:0] drain_written;

  assign drain_written = port_written[16*chunk[2:1] +: 16];

  // FRAGMENT PATH
  logic frag_path_empty;
  logic l3_blocked;
  logic needs_evict;
  logic flush_ready;

  assign frag_path_empty = !pin_valid && queue_empty && !head_valid && !l2_valid && !l3_valid;
  assign needs_evict     = l3_valid && !l3_hit && !free_any;
  assign l3_blocked      = l3_valid && !l3_hit && !free_any;
  assign flush_ready     = flush && frag_path_empty && any_valid;

  // ACTIONS
  logic idle_mode;
  logic act_full_hit;
  logic act_decomp_start;
  logic act_write_first;
  logic can_alloc;
  logic act_alloc_full;
  logic act_alloc_write;
  logic act_frag_write;
  logic act_decomp_chunk;
  logic act_fill_chunk;
  logic start_fill;
  logic start_evict;
  logic first_action;
  logic drain_go;
  logic frag_issue;

  assign idle_mode        = mode == IDLE;
  assign act_full_hit     = idle_mode && l3_valid && l3_hit && l3_full;
  assign act_decomp_start = idle_mode && l3_valid && l3_hit && !l3_full && l3_held && issue_ready;
  assign act_write_first  = idle_mode && l3_valid && l3_hit && !l3_full && !l3_held && issue_ready;
  assign can_alloc        = idle_mode && l3_valid && !l3_hit && free_any;
  assign act_alloc_full   = can_alloc && l3_full;
  assign act_alloc_write  = can_alloc && !l3_full && issue_ready;
  assign act_frag_write   = mode == FRAG && issue_ready;
  assign act_decomp_chunk = mode == DECOMP && issue_ready;
  assign act_fill_chunk   = mode == FILL && issue_ready && !fill_skip;
  assign start_fill       = idle_mode && fill_any && (frag_path_empty || l3_blocked);
  assign start_evict      = idle_mode && !fill_any && (needs_evict || flush_ready);

  // A block's beats wait for a write credit and for its close to have left on the request channel
  assign drain_go     = credit_ok && req_close_idle;

  assign first_action = act_full_hit || act_decomp_start || act_write_first || act_alloc_full || act_alloc_write;
  assign frag_issue   = act_write_first || act_alloc_write || act_frag_write;

  assign l3_done = act_full_hit || act_alloc_full
                || (frag_issue && quad_last)
                || (act_decomp_chunk && chunk_last);

  // L3 REGISTER
  rop_clock_gate u_l3_gate (
    .clk(clk),
    .enable(l3_accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    if (!rst_n) begin
      l3_block <= '0;
      l3_color <= '0;
      l3_rate  <= '0;
      l3_mask  <= '0;
      l3_full  <= 1'b0;
      l3_stamp <= '0;
    end else begin
      l3_block <= l2_block;
      l3_color <= l2_color;
      l3_rate  <= l2_rate;
      l3_mask  <= l2_mask;
      l3_full  <= l2_full;
      l3_stamp <= l2_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
      l3_quads <= '0;
      l3_quads_one <= 1'b0;
      l3_hit   <= 1'b0;
      l3_slot  <= '0;
      l3_held  <= 1'b0;
    end else if (l3_accept) begin
      l3_valid <= l2_valid;
      l3_quads     <= l2_quads;
      l3_quads_one <= single(l2_quads);
      l3_hit   <= l2_hit_fixed;
      l3_slot  <= l2_hits_fixed;
      l3_held  <= l2_held_fixed;
    end else begin
      if (act_alloc_write) begin
        l3_hit  <= 1'b1;
        l3_slot <= free_slot;
      end
      if (frag_issue) begin
        l3_quads     <= l3_quads & ~quad_onehot;
        l3_quads_one <= single(l3_quads & ~quad_onehot);
      end
    end
  end

  // MODE
  always_comb begin
    mode_next         = mode;
    chunk_next        = chunk;
    job_slot_next     = job_slot;
    job_index_next    = job_index;
    settle_next       = settle;
    evict_demand_next = evict_demand;
    close_kind_next   = close_kind;

    unique case (mode)
      IDLE: begin
        if (act_decomp_start) begin
          mode_next  = DECOMP;
          chunk_next = 3'd1;
        end else if ((act_write_first || act_alloc_write) && !quad_last) begin
          mode_next = FRAG;
        end else if (start_fill) begin
          mode_next      = FILL_READ;
          job_slot_next  = fill_slot;
          job_index_next = fill_index;
        end else if (start_evict) begin
          mode_next         = SETTLE;
          settle_next       = 3'd5;
          evict_demand_next = needs_evict;
        end
      end

      FRAG: begin
        if (act_frag_write && quad_last) begin
          mode_next = IDLE;
        end
      end

      DECOMP: begin
        if (act_decomp_chunk) begin
          chunk_next = chunk + 3'd1;
          if (chunk_last) begin
            mode_next = IDLE;
          end
        end
      end

      FILL_READ: begin
        mode_next  = FILL;
        chunk_next = '0;
      end

      FILL: begin
        if (fill_skip) begin
          mode_next = IDLE;
        end else if (act_fill_chunk) begin
          chunk_next = chunk + 3'd1;
          if (chunk_last) begin
            mode_next = IDLE;
          end
        end
      end

      // The victim tree lags the table by a few cycles, so it is given time to settle
      SETTLE: begin
        if (settle != 3'd0) begin
          settle_next = settle - 3'd1;
        end else if (fill_any || !(evict_demand ? needs_evict : flush_ready)) begin
          mode_next = IDLE;
        end else if (victim_ok) begin
          mode_next      = EV_READ;
          job_slot_next  = 32'd1 << victim_index;
          job_index_next = victim_index;
        end
      end

      EV_READ: begin
        mode_next = EV_KIND;
      end

      EV_KIND: begin
        if (port_held) begin
          mode_next       = EV_CLOSE;
          close_kind_next = CLOSE_HELD;
        end else if (&port_written) begin
          mode_next = EV_REF;
        end else begin
          mode_next       = EV_CLOSE;
          close_kind_next = CLOSE_RAW;
        end
      end

      EV_REF: begin
        if (issue_ready) begin
          mode_next = EV_REF_WAIT;
        end
      end

      EV_REF_WAIT: begin
        if (enc_ref_done) begin
          chunk_next = '0;
          if (enc_steps_ok) begin
            mode_next = EV_TEST;
          end else begin
            mode_next       = EV_CLOSE;
            close_kind_next = CLOSE_RAW;
          end
        end
      end

      EV_TEST: begin
        if (issue_ready) begin
          chunk_next = chunk + 3'd1;
          if (chunk_last) begin
            mode_next = EV_TEST_WAIT;
          end
        end
      end

      EV_TEST_WAIT: begin
        if (enc_test_done) begin
          mode_next = EV_CLOSE;
          if (enc_fit) begin
            close_kind_next = CLOSE_ENCODED;
          end else begin
            close_kind_next = CLOSE_RAW;
          end
        end
      end

      EV_CLOSE: begin
        if (req_space) begin
          chunk_next = '0;
          if (close_kind == CLOSE_RAW) begin
            mode_next = EV_DRAIN;
          end else begin
            mode_next = IDLE;
          end
        end
      end

      EV_DRAIN: begin
        if (issue_ready && drain_go) begin
          chunk_next = chunk + 3'd1;
          if (chunk == 3'd7) begin
            mode_next = EV_END;
          end
        end
      end

      EV_END: begin
        if (!drain_busy) begin
          mode_next = IDLE;
        end
      end

      default: begin
        mode_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= IDLE;
      chunk        <= '0;
      job_slot     <= '0;
      job_index    <= '0;
      settle       <= '0;
      evict_demand <= 1'b0;
      close_kind   <= CLOSE_RAW;
    end else begin
      mode         <= mode_next;
      chunk        <= chunk_next;
      job_slot     <= job_slot_next;
      job_index    <= job_index_next;
      settle       <= settle_next;
      evict_demand <= evict_demand_next;
      close_kind   <= close_kind_next;
    end
  end

  // READ PORT SELECT
  logic [31:0] l3_slot_next;
  logic        job_next;

  assign l3_slot_next = l3_accept ? l2_hits_fixed : (act_alloc_write ? free_slot : l3_slot);
  assign job_next     = mode_next != IDLE && mode_next != FRAG && mode_next != DECOMP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_slot    <= '0;
      port_written <= '0;
      port_state   <= '0;
      port_held    <= 1'b0;
    end else begin
      port_slot    <= job_next ? job_slot_next : l3_slot_next;
      port_written <= read_written;
      port_state   <= read_state;
      port_held    <= read_held;
    end
  end

  assign read_slot = port_slot;

  // TILE BUFFER ISSUE
  always_comb begin
    issue_valid       = 1'b0;
    issue_row         = {write_index, quad};
    issue_half        = 1'b0;
    issue_read_banks  = '0;
    issue_write_banks = '0;
    issue_cover       = '0;
    issue_fill        = '0;
    issue_color       = l3_color;
    issue_base        = '0;
    issue_steps       = '0;
    issue_ref         = 1'b0;
    issue_test        = 1'b0;
    issue_drain       = 1'b0;
    issue_mark        = 1'b0;
    issue_stamp       = l3_stamp;
    beat_issue        = 1'b0;

    if (idle_mode || mode == FRAG) begin
      if (act_decomp_start) begin
        issue_valid       = 1'b1;
        issue_row         = {l3_index, decomp_quad};
        issue_half        = decomp_half;
        issue_write_banks = pair_any(decomp_samples);
        issue_cover       = decomp_cover;
        issue_fill        = decomp_samples & ~decomp_cover;
        issue_base        = read_color;
        issue_mark        = 1'b1;
      end else begin
        issue_valid       = act_write_first || act_alloc_write || act_frag_write;
        issue_read_banks  = pair_partial(quad_mask);
        issue_write_banks = pair_any(quad_mask);
        issue_cover       = quad_mask;
        issue_mark        = idle_mode;
      end
    end else if (mode == DECOMP) begin
      issue_valid       = 1'b1;
      issue_row         = {l3_index, decomp_quad};
      issue_half        = decomp_half;
      issue_write_banks = pair_any(decomp_samples);
      issue_cover       = decomp_cover;
      issue_fill        = decomp_samples & ~decomp_cover;
      issue_base        = read_color;
    end else if (mode == FILL) begin
      issue_valid       = !fill_skip;
      issue_row         = {job_index, chunk_quad};
      issue_half        = chunk_half;
      issue_read_banks  = pair_partial(fill_samples);
      issue_write_banks = pair_any(fill_samples);
      issue_fill        = fill_samples;
      issue_base        = read_color;
      issue_steps       = (port_state == rop_pkg::MD_PLANE) ? read_steps : 24'd0;
    end else if (mode == EV_REF) begin
      issue_valid      = 1'b1;
      issue_row        = {job_index, 2'd0};
      issue_read_banks = 8'b0001_0101;
      issue_ref        = 1'b1;
    end else if (mode == EV_TEST) begin
      issue_valid      = 1'b1;
      issue_row        = {job_index, chunk_quad};
      issue_half       = chunk_half;
      issue_read_banks = chunk_banks;
      issue_cover      = chunk_samples;
      issue_base       = enc_base;
      issue_steps      = enc_steps;
      issue_test       = 1'b1;
      issue_mark       = chunk_last;
    end else if (mode == EV_DRAIN) begin
      issue_valid      = drain_go;
      issue_row        = {job_index, chunk[2:1]};
      issue_half       = chunk[0];
      issue_read_banks = chunk[0] ? 8'hF0 : 8'h0F;
      issue_cover      = (port_state == rop_pkg::MD_UNCOMPRESSED) ? drain_written : 16'hFFFF;
      issue_fill       = (port_state == rop_pkg::MD_CLEAR) ? ~drain_written : 16'd0;
      issue_drain      = 1'b1;
      beat_issue       = drain_go && issue_ready;
    end
  end

  // TABLE COMMANDS
  logic close_push;
  logic evict_free;

  assign close_push = mode == EV_CLOSE && req_space;
  assign evict_free = (close_push && close_kind != CLOSE_RAW) || (mode == EV_END && !drain_busy);

  always_comb begin
    cmd_slot = l3_slot;
    if (can_alloc) begin
      cmd_slot = free_slot;
    end else if (!idle_mode && mode != FRAG && mode != DECOMP) begin
      cmd_slot = job_slot;
    end
  end

  assign cmd_alloc      = act_alloc_full || act_alloc_write;
  assign cmd_free       = evict_free;
  assign cmd_block      = l3_block;
  assign cmd_written    = act_full_hit || act_alloc_full || frag_issue || (act_fill_chunk && chunk_last);
  assign cmd_hold       = act_full_hit || act_alloc_full;
  assign cmd_unhold     = act_decomp_chunk && chunk_last;
  assign cmd_color      = l3_color;
  assign cmd_rate       = first_action;
  assign cmd_rate_value = l3_rate;
  assign cmd_fill_done  = (act_fill_chunk && chunk_last) || fill_skip;
  assign cmd_touch      = first_action;

  always_comb begin
    // A fill ends with every sample written
    if (mode == FILL || l3_full) begin
      cmd_set = '1;
    end else begin
      cmd_set = 64'(quad_mask) << (16 * quad);
    end
  end

  // REQUESTS
  // An open is asked for by the table when a slot is taken, so only closes are pushed here
  assign push       = close_push;
  assign push_slot  = job_index;
  assign push_block = read_block;

  always_comb begin
    unique case (close_kind)
      CLOSE_HELD:    push_data = {24'd0, read_color, read_rate, rop_pkg::MD_CONSTANT};
      CLOSE_ENCODED: push_data = enc_flat ? {24'd0, enc_base, read_rate, rop_pkg::MD_CONSTANT}
                                          : {enc_steps, enc_base, read_rate, rop_pkg::MD_PLANE};
      default:       push_data = {60'd0, rop_pkg::MD_UNCOMPRESSED};
    endcase
  end

  assign evict_block = read_block;

  // EVENTS
  assign event_decomp   = act_decomp_start || (act_fill_chunk && chunk == 3'd0);
  assign event_drain    = close_push && close_kind == CLOSE_RAW;
  assign event_compress = close_push && close_kind != CLOSE_RAW;

  assign idle = frag_path_empty && idle_mode && !any_valid && !read_valid && !merge_valid
             && req_empty && req_credits_home && wr_credits_home && !rsp_valid;

  // WAIT FROM THE PINS
  // A fragment's stamp is the cycle in which it was at the pins, and its wait ends with its first
  // tile-buffer write or its slot update. Only the oldest waiting fragment can reach 255 cycles
  // first, so it alone is watched for the saturation of the 8-bit count.
  logic [7:0] tick;
  logic       saturated;
  logic [7:0] oldest_stamp;
  logic       oldest_valid;
  logic       done_merge;
  logic       done_slot;
  logic [7:0] wait_merge;
  logic [7:0] wait_slot;
  logic [7:0] wait_new;

  assign arrival_stamp = tick - 8'd1;
  assign done_merge    = merge_frag_done;
  assign done_slot     = act_full_hit || act_alloc_full;
  assign wait_merge    = done_merge ? tick - merge_stamp : 8'd0;
  assign wait_slot     = done_slot ? tick - l3_stamp : 8'd0;

  always_comb begin
    oldest_valid = 1'b1;
    if (read_frag_done) begin
      oldest_stamp = read_stamp;
    end else if (l3_valid && mode != FRAG && mode != DECOMP) begin
      oldest_stamp = l3_stamp;
    end else if (l2_valid) begin
      oldest_stamp = l2_stamp;
    end else if (head_valid) begin
      oldest_stamp = head_stamp;
    end else begin
      oldest_stamp = queue_head_stamp;
      oldest_valid = !queue_empty;
    end
  end

  // Waits are registered before they are compared, so the maximum follows a cycle later
  logic       done_any;
  logic [7:0] wait_merge_q;
  logic [7:0] wait_slot_q;

  assign wait_new = (wait_merge_q > wait_slot_q) ? wait_merge_q : wait_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick         <= '0;
      saturated    <= 1'b0;
      done_any     <= 1'b0;
      wait_merge_q <= '0;
      wait_slot_q  <= '0;
      max_wait     <= '0;
    end else begin
      tick         <= tick + 8'd1;
      done_any     <= done_merge || done_slot;
      wait_merge_q <= wait_merge;
      wait_slot_q  <= wait_slot;
      if (oldest_valid && oldest_stamp == tick + 8'd1) begin
        saturated <= 1'b1;
      end
      if (done_any) begin
        if (saturated) begin
          max_wait <= 8'd255;
        end else if (wait_new > max_wait) begin
          max_wait <= wait_new;
        end
      end
    end
  end

  // CHECKS
  // Latency bound: a fragment that reaches an idle slice with a free slot makes its first
  // tile-buffer write, or its slot update, within 8 cycles of being at the pins. The counter
  // serves only this assertion and has no other load.
  logic       quiet;
  logic [3:0] bound_timer;

  assign quiet = queue_empty && !head_valid && !l2_valid && !l3_valid && idle_mode && !fill_any
              && free_any && !flush && !read_valid && !merge_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_timer <= '0;
    end else if (bound_timer == 4'd0) begin
      if (pin_valid && quiet) begin
        bound_timer <= 4'd2;
      end
    end else if (done_merge || done_slot) begin
      bound_timer <= '0;
    end else if (bound_timer != 4'd15) begin
      bound_timer <= bound_timer + 4'd1;
    end
  end

  // Checks start once rst_n has been low on four edges in a row. From random start values in
  // simulation, the reset registers ahead of this module can give a shorter false pulse. The
  // counter has no load in the netlist, and its initial value serves simulation only.
  logic [2:0] reset_edges = 3'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_edges <= reset_edges + 3'd1;
    end else if (!reset_seen) begin
      reset_edges <= 3'd0;
    end
  end

  assign reset_seen = reset_edges == 3'd4;

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bound_timer <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(issue_valid && !issue_ready && beat_issue));

endmodule
