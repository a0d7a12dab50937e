// Ordered request channel that sends waiting closes first, then the opens that slots have asked for.
module rop_meta_request (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // CLOSE PUSH
  input  logic          push,
  input  logic [4:0]    push_slot,
  input  logic [23:0]   push_block,
  input  logic [61:0]   push_data,
  output logic          space,

  // OPENS ASKED FOR BY THE TABLE
  input  logic [31:0]   open_wanted,
  output logic [31:0]   open_pick,
  output logic          open_sent,
  input  logic [23:0]   open_block,

  // SEND
  input  logic          credit_return,
  output logic          send,
  output logic          send_close,
  output logic [4:0]    send_slot,
  output logic [23:0]   send_block,
  output logic [63:0]   send_data,
  output logic          empty,
  output logic          close_idle,        // no close waits to be sent
  output logic          credits_home
);

  localparam int DEPTH   = 2;
  localparam int ENTRY_W = 5 + 24 + 62;
  localparam int CREDITS = rop_pkg::META_CREDITS;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic               write_ptr;
  logic               read_ptr;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic [1:0]         credits;
  logic               close_waiting;
  logic               open_waiting;
  logic               close_sent;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] head;

  // A close goes ahead of every open. A slot closes only after its own open was answered, and a
  // block opened again after its close is asked for after that close was pushed, so the order of
  // one block's requests is kept.
  assign close_waiting = count != 2'd0;
  assign open_waiting  = |open_wanted;
  assign send          = (close_waiting || open_waiting) && credits != 2'd0;
  assign close_sent    = send && close_waiting;
  assign open_sent     = send && !close_waiting;
  assign empty         = !close_waiting && !open_waiting;
  assign close_idle    = !close_waiting;

  // OPEN PICK
  // The lowest slot that waits goes first. Every waiting slot is sent within 32 opens, because a
  // slot asks again only after it was answered, evicted and taken anew.
  always_comb begin
    open_pick = '0;
    for (int j = 31; j >= 0; j--) begin
      if (open_wanted[j]) begin
        open_pick = 32'd1 << j;
      end
    end
  end

  logic [4:0] open_index;

  always_comb begin
    open_index = '0;
    for (int j = 0; j < 32; j++) begin
      if (open_pick[j]) begin
        open_index = open_index | 5'(j);
      end
    end
  end

  // POINTERS AND CREDITS
  // Space is registered because it steers the eviction job
  assign count_next = count + {1'b0, push} - {1'b0, close_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
      space     <= 1'b1;
      credits   <= 2'(CREDITS);
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ close_sent;
      count     <= count_next;
      space     <= count_next != 2'(DEPTH);
      credits   <= credits + {1'b0, credit_return} - {1'b0, send};
    end
  end

  // CLOSE ENTRIES
  // The reset value rides on the shared write data, so each entry needs no gate of its own for it
  assign push_entry = rst_n ? {push_slot, push_block, push_data} : '0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_ptr == 1'(e)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[e] = value;
  end

  assign head = entry[read_ptr];

  // SEND FIELDS
  assign send_close = close_waiting;
  assign send_slot  = close_waiting ? head[ENTRY_W-1 -: 5] : open_index;
  assign send_block = close_waiting ? head[ENTRY_W-6 -: 24] : open_block;
  assign send_data  = close_waiting ? {2'b00, head[61:0]} : 64'd0;

  assign credits_home = credits == 2'(CREDITS);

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && count == 2'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(credit_return && !send && credits == 2'(CREDITS)));

endmodule
