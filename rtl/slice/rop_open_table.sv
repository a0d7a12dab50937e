// Open-block table of 32 slots in flops, with lookup, free and victim choice and one read port.
module rop_open_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // LOOKUP
  input  logic [23:0]   lookup_block,
  output logic [31:0]   lookup_hits,       // includes the change made in this cycle

  // COMMANDS, ONE SLOT A CYCLE
  input  logic [31:0]   cmd_slot,
  input  logic          cmd_alloc,
  input  logic          cmd_free,
  input  logic [23:0]   cmd_block,
  input  logic          cmd_written,
  input  logic [63:0]   cmd_set,
  input  logic          cmd_hold,          // held as constant with cmd_color, all written
  input  logic          cmd_unhold,
  input  logic [31:0]   cmd_color,
  input  logic          cmd_rate,
  input  logic [3:0]    cmd_rate_value,
  input  logic          cmd_fill_done,
  input  logic          cmd_touch,

  // ANSWERS TO OPENS
  input  logic          rsp_valid,
  input  logic [4:0]    rsp_slot,
  input  logic [1:0]    rsp_state,
  input  logic [31:0]   rsp_color,
  input  logic [23:0]   rsp_steps,

  // OPENS TO SEND
  output logic [31:0]   open_wanted,
  input  logic [31:0]   open_pick,
  input  logic          open_sent,
  output logic [23:0]   open_block,

  // STATUS
  output logic          free_any,
  output logic [31:0]   free_slot,
  output logic [4:0]    free_index,
  output logic          fill_any,
  output logic [31:0]   fill_slot,
  output logic [4:0]    fill_index,
  output logic          victim_ok,
  output logic [4:0]    victim_index,
  output logic          any_valid,
  output logic [31:0]   held,              // held as constant in the slot

  // READ PORT
  input  logic [31:0]   read_slot,
  output logic [23:0]   read_block,
  output logic [1:0]    read_state,
  output logic [31:0]   read_color,
  output logic [23:0]   read_steps,
  output logic [63:0]   read_written,
  output logic [3:0]    read_rate,
  output logic          read_held
);

  localparam int SLOTS     = rop_pkg::SLOTS;
  localparam int PAYLOAD_W = 24 + 32 + 2;

  logic [SLOTS-1:0]     valid;
  logic [SLOTS-1:0]     pending;
  logic [SLOTS-1:0]     fill_needed;
  logic [23:0]          block [SLOTS];
  logic [PAYLOAD_W-1:0] payload [SLOTS];     // {steps, color, state}
  logic [63:0]          written [SLOTS];
  logic [3:0]           rate [SLOTS];
  logic [4:0]           age [SLOTS];

  // SHARED WRITE BUSES
  // Wide fields are clock gated a slot at a time, and their reset value rides on these buses
  logic [23:0]          block_bus;
  logic [63:0]          set_bus;
  logic                 keep_bus;
  logic [31:0]          response_slot;
  logic                 response_fill;

  assign block_bus     = rst_n ? cmd_block : '0;
  // A freed slot leaves with its written-sample mask cleared
  assign set_bus       = (rst_n && !cmd_free) ? cmd_set : '0;
  assign keep_bus      = rst_n & ~cmd_free;
  assign response_slot = rsp_valid ? (32'd1 << rsp_slot) : 32'd0;
  assign response_fill = (rsp_state == rop_pkg::MD_CONSTANT) || (rsp_state == rop_pkg::MD_PLANE);

  // An answer and a hold write their slots from buses of their own, so both can land in one
  // cycle. On the same slot the hold wins: an answer to a slot whose samples are all written
  // records only that the open was answered.
  logic [PAYLOAD_W-1:0] answer_bus;
  logic [PAYLOAD_W-1:0] hold_bus;

  assign answer_bus = rst_n ? {rsp_steps, rsp_color, rsp_state} : '0;
  assign hold_bus   = rst_n ? {24'd0, cmd_color, rop_pkg::MD_CONSTANT} : '0;

  // SLOTS
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic selected;
    logic answered;
    logic block_clk;
    logic payload_clk;
    logic written_clk;

    assign selected = cmd_slot[j];
    assign answered = response_slot[j];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[j]       <= 1'b0;
        pending[j]     <= 1'b0;
        open_wanted[j] <= 1'b0;
        held[j]        <= 1'b0;
        fill_needed[j] <= 1'b0;
        rate[j]        <= '0;
      end else begin
        if (selected && cmd_alloc) begin
          valid[j] <= 1'b1;
        end else if (selected && cmd_free) begin
          valid[j] <= 1'b0;
        end

        if (selected && cmd_alloc) begin
          pending[j] <= 1'b1;
        end else if (answered) begin
          pending[j] <= 1'b0;
        end

        if (selected && cmd_alloc) begin
          open_wanted[j] <= 1'b1;
        end else if (open_sent && open_pick[j]) begin
          open_wanted[j] <= 1'b0;
        end

        if (selected && cmd_hold) begin
          held[j] <= 1'b1;
        end else if (selected && (cmd_unhold || cmd_alloc)) begin
          held[j] <= 1'b0;
        end

        if (selected && (cmd_alloc || cmd_hold || cmd_fill_done)) begin
          fill_needed[j] <= 1'b0;
        end else if (answered && !held[j]) begin
          fill_needed[j] <= response_fill;
        end

        if (selected && cmd_rate) begin
          rate[j] <= cmd_rate_value;
        end
      end
    end

    rop_clock_gate u_block_gate (
      .clk(clk),
      .enable((selected && cmd_alloc) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    logic [23:0] block_value;

    always_ff @(posedge block_clk) begin
      block_value <= block_bus;
    end

    assign block[j] = block_value;

    rop_clock_gate u_payload_gate (
      .clk(clk),
      .enable((selected && cmd_hold) || (answered && !held[j]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    logic [PAYLOAD_W-1:0] payload_value;

    always_ff @(posedge payload_clk) begin
      payload_value <= (selected && cmd_hold) ? hold_bus : answer_bus;
    end

    assign payload[j] = payload_value;

    rop_clock_gate u_written_gate (
      .clk(clk),
      .enable((selected && (cmd_written || cmd_free)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(written_clk)
    );

    logic [63:0] written_value;

    always_ff @(posedge written_clk) begin
      written_value <= (written_value & {64{keep_bus}}) | set_bus;
    end

    assign written[j] = written_value;

    // LOOKUP WITH THE CHANGE OF THIS CYCLE
    logic stored_hit;

    assign stored_hit = valid[j] && block[j] == lookup_block;
    assign lookup_hits[j] = (selected && (cmd_alloc || cmd_free)) ? (cmd_alloc && cmd_block == lookup_block) : stored_hit;
  end

  assign any_valid = |valid;

  // AGES
  // Ages are a permutation of 0..31. A touched slot becomes 0 and every younger slot ages by one.
  logic [SLOTS-1:0] touch_slot;
  logic [4:0]       touch_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_slot <= '0;
    end else begin
      touch_slot <= cmd_touch ? cmd_slot : '0;
    end
  end

  always_comb begin
    touch_age = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (touch_slot[j]) begin
        touch_age = touch_age | age[j];
      end
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[j] <= 5'(j);
      end else if (|touch_slot) begin
        if (touch_slot[j]) begin
          age[j] <= '0;
        end else if (age[j] < touch_age) begin
          age[j] <= age[j] + 5'd1;
        end
      end
    end
  end

  // VICTIM CHOICE
  // The oldest evictable slot is found by a tree of age compares, registered every two levels.
  // Its answer is three cycles old, so the control lets the tree settle before it takes it.
  logic [SLOTS-1:0] evictable;

  assign evictable = valid & ~pending & ~fill_needed;

  logic       stage1_ok [8];
  logic [4:0] stage1_age [8];
  logic [4:0] stage1_index [8];
  logic       stage2_ok [2];
  logic [4:0] stage2_age [2];
  logic [4:0] stage2_index [2];
  logic       victim_valid;

  for (genvar k = 0; k < 8; k++) begin : g_stage1
    logic       pair_ok [2];
    logic [4:0] pair_age [2];
    logic [4:0] pair_index [2];
    logic       take_first;

    for (genvar h = 0; h < 2; h++) begin : g_pair
      localparam int A = 4 * k + 2 * h;
      logic pick_a;

      assign pick_a        = evictable[A] && (!evictable[A+1] || age[A] >= age[A+1]);
      assign pair_ok[h]    = evictable[A] || evictable[A+1];
      assign pair_age[h]   = pick_a ? age[A] : age[A+1];
      assign pair_index[h] = pick_a ? 5'(A) : 5'(A + 1);
    end

    assign take_first = pair_ok[0] && (!pair_ok[1] || pair_age[0] >= pair_age[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_ok[k]    <= 1'b0;
        stage1_age[k]   <= '0;
        stage1_index[k] <= '0;
      end else begin
        stage1_ok[k]    <= pair_ok[0] || pair_ok[1];
        stage1_age[k]   <= take_first ? pair_age[0] : pair_age[1];
        stage1_index[k] <= take_first ? pair_index[0] : pair_index[1];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stage2
    logic       pair_ok [2];
    logic [4:0] pair_age [2];
    logic [4:0] pair_index [2];
    logic       take_first;

    for (genvar h = 0; h < 2; h++) begin : g_pair
      localparam int A = 4 * k + 2 * h;
      logic pick_a;

      assign pick_a        = stage1_ok[A] && (!stage1_ok[A+1] || stage1_age[A] >= stage1_age[A+1]);
      assign pair_ok[h]    = stage1_ok[A] || stage1_ok[A+1];
      assign pair_age[h]   = pick_a ? stage1_age[A] : stage1_age[A+1];
      assign pair_index[h] = pick_a ? stage1_index[A] : stage1_index[A+1];
    end

    assign take_first = pair_ok[0] && (!pair_ok[1] || pair_age[0] >= pair_age[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_ok[k]    <= 1'b0;
        stage2_age[k]   <= '0;
        stage2_index[k] <= '0;
      end else begin
        stage2_ok[k]    <= pair_ok[0] || pair_ok[1];
        stage2_age[k]   <= take_first ? pair_age[0] : pair_age[1];
        stage2_index[k] <= take_first ? pair_index[0] : pair_index[1];
      end
    end
  end

  logic take_low;

  assign take_low = stage2_ok[0] && (!stage2_ok[1] || stage2_age[0] >= stage2_age[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_index <= '0;
    end else begin
      victim_valid <= stage2_ok[0] || stage2_ok[1];
      victim_index <= take_low ? stage2_index[0] : stage2_index[1];
    end
  end

  assign victim_ok = victim_valid && evictable[victim_index];

  // FREE SLOT
  // Two candidates are kept ready: the lowest free slot, and the next one for a cycle that allocates
  logic [31:0] free_first;
  logic [31:0] free_second;

  always_comb begin
    free_first  = '0;
    free_second = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!valid[j]) begin
        free_first = 32'd1 << j;
      end
      if (!valid[j] && !free_slot[j]) begin
        free_second = 32'd1 << j;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 32'd1;
      free_any  <= 1'b1;
    end else if (cmd_alloc) begin
      free_slot <= free_second;
      free_any  <= |free_second;
    end else begin
      free_slot <= free_first;
      free_any  <= |free_first;
    end
  end

  always_comb begin
    free_index = '0;
    fill_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (free_slot[j]) begin
        free_index = free_index | 5'(j);
      end
      if (fill_slot[j]) begin
        fill_index = fill_index | 5'(j);
      end
    end
  end

  // FILL PICK
  always_comb begin
    fill_slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (fill_needed[j]) begin
        fill_slot = 32'd1 << j;
      end
    end
  end

  assign fill_any = |fill_needed;

  // BLOCK OF THE OPEN TO SEND
  always_comb begin
    open_block = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (open_pick[j]) begin
        open_block = open_block | block[j];
      end
    end
  end

  // READ PORT
  always_comb begin
    read_block   = '0;
    read_state   = '0;
    read_color   = '0;
    read_steps   = '0;
    read_written = '0;
    read_rate    = '0;
    read_held    = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (read_slot[j]) begin
        read_block   = read_block | block[j];
        read_state   = read_state | payload[j][1:0];
        read_color   = read_color | payload[j][33:2];
        read_steps   = read_steps | payload[j][57:34];
        read_written = read_written | written[j];
        read_rate    = read_rate | rate[j];
        read_held    = read_held | held[j];
      end
    end
  end

  // CHECKS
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rsp_valid && !pending[rsp_slot]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(cmd_alloc && (cmd_slot != free_slot || !free_any)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rsp_valid && open_wanted[rsp_slot]));

endmodule
