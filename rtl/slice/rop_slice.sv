// Color slice of Carrollton-ROP with its pin registers.
module rop_slice #(
  parameter int DECOMP_LANES = rop_pkg::DECOMP_LANES
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic                          frag_a_valid,
  input  logic [rop_pkg::FRAG_W-1:0]    frag_a_data,
  input  logic                          frag_b_valid,
  input  logic [rop_pkg::FRAG_W-1:0]    frag_b_data,
  output logic                          frag_credit,

  output logic                          meta_req_valid,
  output logic                          meta_req_close,
  output logic [rop_pkg::SLOT_W-1:0]    meta_req_slot,
  output logic [rop_pkg::BLOCK_W-1:0]   meta_req_block,
  output logic [63:0]                   meta_req_data,
  input  logic                          meta_req_credit,
  input  logic                          meta_rsp_valid,
  input  logic [rop_pkg::SLOT_W-1:0]    meta_rsp_slot,
  input  logic [63:0]                   meta_rsp_data,

  output logic                          wr_valid,
  output logic [26:0]                   wr_addr,
  output logic [255:0]                  wr_data,
  output logic [31:0]                   wr_strb,
  output logic                          wr_last,
  input  logic                          wr_credit,

  input  logic [31:0]                   cfg_clear_color,
  input  logic                          cfg_flush,
  output logic                          stat_idle,
  output logic                          stat_decomp,
  output logic                          stat_drain,
  output logic                          stat_compress,
  output logic [7:0]                    stat_max_wait,

  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out
);

  // RESET PIN REGISTER
  // The top's registered copy is taken again at the pin, so the slice enters and leaves reset one
  // cycle after its rst_n port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT PIN REGISTERS
  logic          a_valid;
  logic [127:0]  a_data;
  logic          b_valid;
  logic [127:0]  b_data;
  logic          req_credit;
  logic          rsp_valid;
  logic [4:0]    rsp_slot;
  logic [1:0]    rsp_state;
  logic [31:0]   rsp_color;
  logic [23:0]   rsp_steps;
  logic          beat_credit;
  logic [31:0]   clear_color;
  logic          flush;

  // The footprint and the top bits of an answer are not needed in the slice
  logic [5:0] unused_rsp_bits;

  assign unused_rsp_bits = {meta_rsp_data[63:62], meta_rsp_data[5:2]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid     <= 1'b0;
      a_data      <= '0;
      b_valid     <= 1'b0;
      b_data      <= '0;
      req_credit  <= 1'b0;
      rsp_valid   <= 1'b0;
      rsp_slot    <= '0;
      rsp_state   <= '0;
      rsp_color   <= '0;
      rsp_steps   <= '0;
      beat_credit <= 1'b0;
      clear_color <= '0;
      flush       <= 1'b0;
    end else begin
      a_valid     <= frag_a_valid;
      a_data      <= frag_a_data;
      b_valid     <= frag_b_valid;
      b_data      <= frag_b_data;
      req_credit  <= meta_req_credit;
      rsp_valid   <= meta_rsp_valid;
      rsp_slot    <= meta_rsp_slot;
      rsp_state   <= meta_rsp_data[1:0];
      rsp_color   <= meta_rsp_data[37:6];
      rsp_steps   <= meta_rsp_data[61:38];
      beat_credit <= wr_credit;
      clear_color <= cfg_clear_color;
      flush       <= cfg_flush;
    end
  end

  // INPUT QUEUE AND EXPANDER
  logic          head_valid;
  logic [127:0]  head_data;
  logic [7:0]    head_stamp;
  logic          head_take;
  logic          queue_credit;
  logic          queue_empty;
  logic [7:0]    queue_head_stamp;
  logic [7:0]    arrival_stamp;
  logic [63:0]   head_mask;
  logic          head_full;

  rop_input_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .a_valid(a_valid),
    .a_data(a_data),
    .b_valid(b_valid),
    .b_data(b_data),
    .stamp(arrival_stamp),
    .take(head_take),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_stamp(head_stamp),
    .credit(queue_credit),
    .empty(queue_empty),
    .queue_stamp(queue_head_stamp)
  );

  rop_expander u_expander (
    .coverage(head_data[95:32]),
    .offset_x(head_data[121:120]),
    .offset_y(head_data[123:122]),
    .rate_x(head_data[125:124]),
    .rate_y(head_data[127:126]),
    .mask(head_mask),
    .full(head_full)
  );

  // OPEN-BLOCK TABLE
  logic [31:0]   lookup_hits;
  logic [31:0]   cmd_slot;
  logic          cmd_alloc;
  logic          cmd_free;
  logic [23:0]   cmd_block;
  logic          cmd_written;
  logic [63:0]   cmd_set;
  logic          cmd_hold;
  logic          cmd_unhold;
  logic [31:0]   cmd_color;
  logic          cmd_rate;
  logic [3:0]    cmd_rate_value;
  logic          cmd_fill_done;
  logic          cmd_touch;
  logic          free_any;
  logic [31:0]   free_slot;
  logic [4:0]    free_index;
  logic          fill_any;
  logic [31:0]   fill_slot;
  logic [4:0]    fill_index;
  logic          victim_ok;
  logic [4:0]    victim_index;
  logic          any_valid;
  logic [31:0]   held;
  logic [31:0]   read_slot;
  logic [23:0]   read_block;
  logic [1:0]    read_state;
  logic [31:0]   read_color;
  logic [23:0]   read_steps;
  logic [63:0]   read_written;
  logic [3:0]    read_rate;
  logic          read_held;
  logic [31:0]   open_wanted;
  logic [31:0]   open_pick;
  logic          open_sent;
  logic [23:0]   open_block;

  rop_open_table u_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lookup_block(head_data[119:96]),
    .lookup_hits(lookup_hits),
    .cmd_slot(cmd_slot),
    .cmd_alloc(cmd_alloc),
    .cmd_free(cmd_free),
    .cmd_block(cmd_block),
    .cmd_written(cmd_written),
    .cmd_set(cmd_set),
    .cmd_hold(cmd_hold),
    .cmd_unhold(cmd_unhold),
    .cmd_color(cmd_color),
    .cmd_rate(cmd_rate),
    .cmd_rate_value(cmd_rate_value),
    .cmd_fill_done(cmd_fill_done),
    .cmd_touch(cmd_touch),
    .rsp_valid(rsp_valid),
    .rsp_slot(rsp_slot),
    .rsp_state(rsp_state),
    .rsp_color(rsp_color),
    .rsp_steps(rsp_steps),
    .open_wanted(open_wanted),
    .open_pick(open_pick),
    .open_sent(open_sent),
    .open_block(open_block),
    .free_any(free_any),
    .free_slot(free_slot),
    .free_index(free_index),
    .fill_any(fill_any),
    .fill_slot(fill_slot),
    .fill_index(fill_index),
    .victim_ok(victim_ok),
    .victim_index(victim_index),
    .any_valid(any_valid),
    .held(held),
    .read_slot(read_slot),
    .read_block(read_block),
    .read_state(read_state),
    .read_color(read_color),
    .read_steps(read_steps),
    .read_written(read_written),
    .read_rate(read_rate),
    .read_held(read_held)
  );

  // TILE BUFFER
  logic          issue_valid;
  logic          issue_ready;
  logic [6:0]    issue_row;
  logic          issue_half;
  logic [7:0]    issue_read_banks;
  logic [7:0]    issue_write_banks;
  logic [15:0]   issue_cover;
  logic [15:0]   issue_fill;
  logic [31:0]   issue_color;
  logic [31:0]   issue_base;
  logic [23:0]   issue_steps;
  logic          issue_ref;
  logic          issue_test;
  logic          issue_drain;
  logic          issue_mark;
  logic [7:0]    issue_stamp;
  logic          read_valid;
  logic          read_frag_done;
  logic [7:0]    read_stamp;
  logic          drain_busy;
  logic          merge_valid;
  logic          merge_ref;
  logic          merge_test;
  logic          merge_drain;
  logic          merge_mark;
  logic          merge_frag_done;
  logic [7:0]    merge_stamp;
  logic [1:0]    merge_quad;
  logic          merge_half;
  logic [15:0]   merge_cover;
  logic [15:0]   merge_fill;
  logic [511:0]  merge_old;
  logic [DECOMP_LANES/4*32-1:0] merge_pixels;

  rop_tile_buffer #(
    .LANES(DECOMP_LANES)
  ) u_tile_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_row(issue_row),
    .issue_half(issue_half),
    .issue_read_banks(issue_read_banks),
    .issue_write_banks(issue_write_banks),
    .issue_cover(issue_cover),
    .issue_fill(issue_fill),
    .issue_color(issue_color),
    .issue_base(issue_base),
    .issue_steps(issue_steps),
    .issue_ref(issue_ref),
    .issue_test(issue_test),
    .issue_drain(issue_drain),
    .issue_mark(issue_mark),
    .issue_stamp(issue_stamp),
    .read_valid(read_valid),
    .read_frag_done(read_frag_done),
    .read_stamp(read_stamp),
    .drain_busy(drain_busy),
    .merge_valid(merge_valid),
    .merge_ref(merge_ref),
    .merge_test(merge_test),
    .merge_drain(merge_drain),
    .merge_mark(merge_mark),
    .merge_frag_done(merge_frag_done),
    .merge_stamp(merge_stamp),
    .merge_quad(merge_quad),
    .merge_half(merge_half),
    .merge_cover(merge_cover),
    .merge_fill(merge_fill),
    .merge_old(merge_old),
    .merge_pixels(merge_pixels)
  );

  // ENCODER
  logic [31:0]   enc_base;
  logic [23:0]   enc_steps;
  logic          enc_steps_ok;
  logic          enc_ref_done;
  logic          enc_test_done;
  logic          enc_fit;
  logic          enc_flat;

  rop_encoder #(
    .LANES(DECOMP_LANES)
  ) u_encoder (
    .clk(clk),
    .rst_n(reset_n),
    .merge_valid(merge_valid),
    .merge_ref(merge_ref),
    .merge_test(merge_test),
    .merge_mark(merge_mark),
    .merge_cover(merge_cover),
    .merge_old(merge_old),
    .merge_pixels(merge_pixels),
    .base(enc_base),
    .steps(enc_steps),
    .steps_ok(enc_steps_ok),
    .ref_done(enc_ref_done),
    .test_done(enc_test_done),
    .fit(enc_fit),
    .flat(enc_flat)
  );

  // DRAIN
  logic          credit_ok;
  logic          beat_issue;
  logic          wr_credits_home;
  logic [23:0]   evict_block;
  logic          beat_valid;
  logic [26:0]   beat_addr;
  logic [255:0]  beat_data;
  logic [31:0]   beat_strb;
  logic          beat_last;

  rop_drain u_drain (
    .clk(clk),
    .rst_n(reset_n),
    .credit_return(beat_credit),
    .beat_issue(beat_issue),
    .credit_ok(credit_ok),
    .credits_home(wr_credits_home),
    .merge_valid(merge_valid),
    .merge_drain(merge_drain),
    .merge_quad(merge_quad),
    .merge_half(merge_half),
    .merge_cover(merge_cover),
    .merge_fill(merge_fill),
    .merge_old(merge_old),
    .clear_color(clear_color),
    .block(evict_block),
    .beat_valid(beat_valid),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_last(beat_last)
  );

  // REQUEST CHANNEL
  logic          push;
  logic [4:0]    push_slot;
  logic [23:0]   push_block;
  logic [61:0]   push_data;
  logic          req_space;
  logic          req_empty;
  logic          req_close_idle;
  logic          req_credits_home;
  logic          send;
  logic          send_close;
  logic [4:0]    send_slot;
  logic [23:0]   send_block;
  logic [63:0]   send_data;

  rop_meta_request u_request (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_slot(push_slot),
    .push_block(push_block),
    .push_data(push_data),
    .space(req_space),
    .open_wanted(open_wanted),
    .open_pick(open_pick),
    .open_sent(open_sent),
    .open_block(open_block),
    .credit_return(req_credit),
    .send(send),
    .send_close(send_close),
    .send_slot(send_slot),
    .send_block(send_block),
    .send_data(send_data),
    .empty(req_empty),
    .close_idle(req_close_idle),
    .credits_home(req_credits_home)
  );

  // CONTROL
  logic          idle;
  logic          event_decomp;
  logic          event_drain;
  logic          event_compress;
  logic [7:0]    max_wait;

  rop_control #(
    .LANES(DECOMP_LANES)
  ) u_control (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pin_valid(a_valid),
    .queue_empty(queue_empty),
    .queue_head_stamp(queue_head_stamp),
    .arrival_stamp(arrival_stamp),
    .head_valid(head_valid),
    .head_block(head_data[119:96]),
    .head_color(head_data[31:0]),
    .head_rate(head_data[127:124]),
    .head_stamp(head_stamp),
    .head_mask(head_mask),
    .head_full(head_full),
    .lookup_hits(lookup_hits),
    .head_take(head_take),
    .cmd_slot(cmd_slot),
    .cmd_alloc(cmd_alloc),
    .cmd_free(cmd_free),
    .cmd_block(cmd_block),
    .cmd_written(cmd_written),
    .cmd_set(cmd_set),
    .cmd_hold(cmd_hold),
    .cmd_unhold(cmd_unhold),
    .cmd_color(cmd_color),
    .cmd_rate(cmd_rate),
    .cmd_rate_value(cmd_rate_value),
    .cmd_fill_done(cmd_fill_done),
    .cmd_touch(cmd_touch),
    .rsp_valid(rsp_valid),
    .free_any(free_any),
    .free_slot(free_slot),
    .free_index(free_index),
    .fill_any(fill_any),
    .fill_slot(fill_slot),
    .fill_index(fill_index),
    .victim_ok(victim_ok),
    .victim_index(victim_index),
    .any_valid(any_valid),
    .held(held),
    .read_slot(read_slot),
    .read_block(read_block),
    .read_state(read_state),
    .read_color(read_color),
    .read_steps(read_steps),
    .read_written(read_written),
    .read_rate(read_rate),
    .read_held(read_held),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_row(issue_row),
    .issue_half(issue_half),
    .issue_read_banks(issue_read_banks),
    .issue_write_banks(issue_write_banks),
    .issue_cover(issue_cover),
    .issue_fill(issue_fill),
    .issue_color(issue_color),
    .issue_base(issue_base),
    .issue_steps(issue_steps),
    .issue_ref(issue_ref),
    .issue_test(issue_test),
    .issue_drain(issue_drain),
    .issue_mark(issue_mark),
    .issue_stamp(issue_stamp),
    .read_valid(read_valid),
    .read_frag_done(read_frag_done),
    .read_stamp(read_stamp),
    .drain_busy(drain_busy),
    .merge_valid(merge_valid),
    .merge_frag_done(merge_frag_done),
    .merge_stamp(merge_stamp),
    .enc_base(enc_base),
    .enc_steps(enc_steps),
    .enc_steps_ok(enc_steps_ok),
    .enc_ref_done(enc_ref_done),
    .enc_test_done(enc_test_done),
    .enc_fit(enc_fit),
    .enc_flat(enc_flat),
    .credit_ok(credit_ok),
    .beat_issue(beat_issue),
    .evict_block(evict_block),
    .push(push),
    .push_slot(push_slot),
    .push_block(push_block),
    .push_data(push_data),
    .req_space(req_space),
    .req_close_idle(req_close_idle),
    .flush(flush),
    .req_empty(req_empty),
    .req_credits_home(req_credits_home),
    .wr_credits_home(wr_credits_home),
    .idle(idle),
    .event_decomp(event_decomp),
    .event_drain(event_drain),
    .event_compress(event_compress),
    .max_wait(max_wait)
  );

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frag_credit    <= 1'b0;
      meta_req_valid <= 1'b0;
      wr_valid       <= 1'b0;
      stat_idle      <= 1'b0;
      stat_decomp    <= 1'b0;
      stat_drain     <= 1'b0;
      stat_compress  <= 1'b0;
      stat_max_wait  <= '0;
    end else begin
      frag_credit    <= queue_credit;
      meta_req_valid <= send;
      wr_valid       <= beat_valid;
      stat_idle      <= idle;
      stat_decomp    <= event_decomp;
      stat_drain     <= event_drain;
      stat_compress  <= event_compress;
      stat_max_wait  <= max_wait;
    end
  end

  // Request and beat fields change only with their valid, so they are clock gated
  logic request_clk;
  logic beat_clk;

  rop_clock_gate u_request_gate (
    .clk(clk),
    .enable(send || !reset_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      meta_req_close <= 1'b0;
      meta_req_slot  <= '0;
      meta_req_block <= '0;
      meta_req_data  <= '0;
    end else begin
      meta_req_close <= send_close;
      meta_req_slot  <= send_slot;
      meta_req_block <= send_block;
      meta_req_data  <= send_data;
    end
  end

  rop_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!reset_n) begin
      wr_addr <= '0;
      wr_data <= '0;
      wr_strb <= '0;
      wr_last <= 1'b0;
    end else begin
      wr_addr <= beat_addr;
      wr_data <= beat_data;
      wr_strb <= beat_strb;
      wr_last <= beat_last;
    end
  end

  // SCAN
  // Chains are stitched after placement
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
