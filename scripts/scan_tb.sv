`timescale 1ns / 1ps

module scan_tb;

  // Build with SCAN_TOP defined for rop_top, without it for rop_slice alone, and SCAN_PROBES naming
  // the probe file that the chain trace writes
`ifdef SCAN_TOP
  localparam int CHAINS = 72;
  localparam int GROUPS = 5;
  localparam real CLK_PERIOD = 1.0;
`else
  localparam int CHAINS = 16;
  localparam int GROUPS = 1;
  localparam real CLK_PERIOD = 5.0;
`endif
  localparam real CLK_HIGH = 0.5;
  localparam real SHIFT_PERIOD = 5.0;
  localparam real FIRST_EDGE = 10.0;

  // Tester timing set of each group, relative to its own edge
  localparam real DRIVE_DELAY = 1.25;
  localparam real EARLY_STROBE = 0.25;
  localparam real LATE_STROBE = 4.75;

  // clk stays low this long after each change of scan_en, the integration notes' minimum
  localparam real SCAN_EN_HOLD = 5.0;

  localparam int MAX_LENGTH = 4096;
  localparam int POST_BITS = 32;  // bits of the known fill compared on the longest chain
  localparam int MAX_PERIODS = 3 * MAX_LENGTH + POST_BITS + 8;
  localparam int WINDOW_SHIFTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held low, as the tester holds them during shift
`ifdef SCAN_TOP
  rop_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(1'b0),
    .presetn(1'b1),
    .frag0_valid(1'b0),
    .frag0_data(128'd0),
    .frag0_ready(),
    .frag1_valid(1'b0),
    .frag1_data(128'd0),
    .frag1_ready(),
    .md_req_valid(),
    .md_req_ready(1'b0),
    .md_req_addr(),
    .md_rsp_valid(1'b0),
    .md_rsp_data(64'd0),
    .l2w_valid(),
    .l2w_addr(),
    .l2w_type(),
    .l2w_data(),
    .l2w_strb(),
    .l2w_last(),
    .l2w_credit(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int group_of(int chain);
    return chain < 8 ? 0 : 1 + (chain - 8) / 16;
  endfunction

  function automatic string group_name(int group);
    string name;
    name = "top";
    if (group != 0) begin
      name = $sformatf("slice %0d", group - 1);
    end
    return name;
  endfunction

  wire [GROUPS-1:0] group_clk = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk,
                                 dut.\u_clock_reset.g_phase[0].u_gate.u_icg .GCLK};
`else
  rop_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .frag_a_valid(1'b0),
    .frag_a_data(128'd0),
    .frag_b_valid(1'b0),
    .frag_b_data(128'd0),
    .frag_credit(),
    .meta_req_valid(),
    .meta_req_close(),
    .meta_req_slot(),
    .meta_req_block(),
    .meta_req_data(),
    .meta_req_credit(1'b0),
    .meta_rsp_valid(1'b0),
    .meta_rsp_slot(5'd0),
    .meta_rsp_data(64'd0),
    .wr_valid(),
    .wr_addr(),
    .wr_data(),
    .wr_strb(),
    .wr_last(),
    .wr_credit(1'b0),
    .cfg_clear_color(32'd0),
    .cfg_flush(1'b0),
    .stat_idle(),
    .stat_decomp(),
    .stat_drain(),
    .stat_compress(),
    .stat_max_wait(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int group_of(int chain);
    return 0;
  endfunction

  function automatic string group_name(int group);
    return "slice";
  endfunction

  wire [GROUPS-1:0] group_clk = dut.clk;
`endif

  // SE pins of the first, middle and last flop of each chain, from the chain trace
  localparam int PROBES = 3 * CHAINS;
  wire [PROBES-1:0] scan_en_probe;
`include `SCAN_PROBES

  // CHAINS
  // Length and inversion of each chain, as traced from the netlist
  string level;
  string chains_file;
  string vcd_file;
  int lengths [CHAINS];
  bit parities [CHAINS];
  int longest;
  int seed;
  real scan_en_delay;

  // Periods before the capture shift two random fills, those after it a known fill and POST_BITS more
  int capture;
  int periods;

  initial begin
    int channel;
    int chain;
    int length;
    int parity;
    int items;

`ifdef SCAN_TOP
    level = "rop_top";
`else
    level = "rop_slice";
`endif
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "sim-scan: FAIL %s no +chains file", level);
    end
    if (!$value$plusargs("scan_en_delay=%f", scan_en_delay)) begin
      $fatal(1, "sim-scan: FAIL %s no +scan_en_delay", level);
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    channel = $fopen(chains_file, "r");
    if (channel == 0) begin
      $fatal(1, "sim-scan: FAIL %s cannot read %s", level, chains_file);
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = 0;
    end
    while (!$feof(channel)) begin
      items = $fscanf(channel, "%d %d %d\n", chain, length, parity);
      if (items != 3 || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "sim-scan: FAIL %s unreadable line in %s", level, chains_file);
      end
      lengths[chain] = length;
      parities[chain] = parity[0];
    end
    $fclose(channel);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) begin
        $fatal(1, "sim-scan: FAIL %s chain %0d missing from %s", level, c, chains_file);
      end
      longest = lengths[c] > longest ? lengths[c] : longest;
    end

    capture = 2 * longest + 2;
    periods = capture + longest + POST_BITS;
  end

  // SCHEDULE
  // Group g takes its edge of period p at edge_time(g, p). Around the capture period clk stops low
  // after the last group's edge, and scan_en changes where the next edge would have come.
  function automatic realtime edge_time(int group, int period);
    realtime at;
    at = FIRST_EDGE + (period - 1) * SHIFT_PERIOD + group * CLK_PERIOD;
    if (period >= capture) begin
      at += SCAN_EN_HOLD;
    end
    if (period > capture) begin
      at += SCAN_EN_HOLD;
    end
    return at;
  endfunction

  // STIMULUS
  // stream_in[c][e] is applied before the group's edge e, early_out and late_out take scan_out after it
  bit stream_in [CHAINS][MAX_PERIODS + 2];
  logic early_out [CHAINS][MAX_PERIODS + 1];
  logic late_out [CHAINS][MAX_PERIODS + 1];
  int strobed [GROUPS];

  initial begin
    #0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 1; e <= periods + 1; e++) begin
        stream_in[c][e] = $random(seed) & 1;
      end
      scan_in[c] = stream_in[c][1];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    initial begin
      strobed[g] = 0;
      #0;
      for (int e = 1; e <= periods; e++) begin
        #(edge_time(g, e) + EARLY_STROBE - $realtime);
        for (int c = 0; c < CHAINS; c++) begin
          if (group_of(c) == g) begin
            early_out[c][e] = scan_out[c];
          end
        end
        #(DRIVE_DELAY - EARLY_STROBE);
        for (int c = 0; c < CHAINS; c++) begin
          if (group_of(c) == g) begin
            scan_in[c] = stream_in[c][e + 1];
          end
        end
        #(LATE_STROBE - DRIVE_DELAY);
        for (int c = 0; c < CHAINS; c++) begin
          if (group_of(c) == g) begin
            late_out[c][e] = scan_out[c];
          end
        end
        strobed[g] = e;
      end
    end
  end

  // CLOCK
  // scan_mode rises with clk stopped low, so the phase ring's first edge is the top's
  initial begin
    #(FIRST_EDGE / 2);
    scan_mode = 1'b1;
    rst_n = 1'b1;
    for (int e = 1; e <= periods; e++) begin
      for (int g = 0; g < GROUPS; g++) begin
        #(edge_time(g, e) - $realtime);
        clk = 1'b1;
        #(CLK_HIGH);
        clk = 1'b0;
      end
    end
  end

  // SCAN ENABLE
  // Low for the capture period only. It is driven unknown for scan_en_delay after each change, so a
  // flop that samples it before the slowest path has settled takes an X.
  initial begin
    #0;
    #(edge_time(0, capture) - SCAN_EN_HOLD - $realtime);
    change_scan_en(1'b0);
    #(edge_time(0, capture + 1) - SCAN_EN_HOLD - $realtime);
    change_scan_en(1'b1);
  end

  task automatic change_scan_en(bit value);
    scan_en = 1'bx;
    #(scan_en_delay);
    scan_en = value;
  endtask

  // SCAN ENABLE AT THE FLOPS
  // On every edge of its clock a group must see scan_en high at all its probed flops, and on its edge
  // of the capture period low at all of them
  int group_edges [GROUPS];
  int group_captures [GROUPS];
  int enable_errors = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_enable
    initial begin
      group_edges[g] = 0;
      group_captures[g] = 0;
    end

    always @(posedge group_clk[g]) begin
      int high;
      int low;
      int unknown;
      bit in_capture;
      string period;
      high = 0;
      low = 0;
      unknown = 0;
      for (int p = 0; p < PROBES; p++) begin
        if (group_of(p / 3) == g) begin
          high += scan_en_probe[p] === 1'b1;
          low += scan_en_probe[p] === 1'b0;
          unknown += !known(scan_en_probe[p]);
        end
      end
      group_edges[g]++;
      in_capture = group_edges[g] == capture;
      period = "shift";
      if (in_capture) begin
        period = "capture";
      end
      if (high == 0 && unknown == 0) begin
        group_captures[g]++;
      end
      if ((in_capture ? high : low) + unknown != 0) begin
        if (enable_errors < 10) begin
          $display("sim-scan: FAIL %s %s %s edge %0d at %0.3f ns: scan_en at %0d flops %0d high, %0d low, %0d unknown",
                   level, group_name(g), period, group_edges[g], $realtime,
                   high + low + unknown, high, low, unknown);
        end
        enable_errors++;
      end
    end
  end

`ifdef SCAN_TOP
  // STAGGER
  // Slice N must take its clock only in phase N+1, one pulse a period
  int slice_edges [4];
  int stagger_errors = 0;

  wire [3:0] slice_clk = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};

  for (genvar n = 0; n < 4; n++) begin : g_stagger
    initial slice_edges[n] = 0;
    always @(posedge slice_clk[n]) begin
      realtime expected;
      expected = edge_time(n + 1, slice_edges[n] + 1);
      if ($realtime != expected && stagger_errors < 10) begin
        $display("sim-scan: FAIL rop_top u_slice%0d clock edge at %0.3f ns, expected %0.3f ns", n, $realtime, expected);
        stagger_errors++;
      end
      slice_edges[n]++;
    end
  end
`endif

  // ACTIVITY
  // The window is the last periods, when every chain holds the random fill shifted in after the capture
  realtime window_start;

  initial begin
    #0;
    #0;
    window_start = edge_time(0, periods - WINDOW_SHIFTS + 1) - EARLY_STROBE;
    #(window_start - $realtime);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      // Nets and cell pins of every level, under scan_tb/dut
`ifdef SCAN_TOP
      $dumpvars(3, dut);
`else
      $dumpvars(2, dut);
`endif
    end
    #(WINDOW_SHIFTS * SHIFT_PERIOD);
    if (vcd_file != "") begin
      $dumpflush;
    end
    finish_run();
  end

  // CHECK
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic string shift_name(int period);
    string name;
    name = $sformatf("shift %0d", period);
    if (period > capture) begin
      name = $sformatf("shift %0d after the capture", period - capture);
    end
    return name;
  endfunction

  // A chain of length L and parity P must show at its scan_out, between the strobes after edge e,
  // its scan_in of edge e - L + 1, inverted by P. Earlier strobes still see the start's X. Those from
  // the capture edge to L - 1 edges after it see captured values, which are not checked.
  task automatic finish_run();
    int failures;
    int failed_chains;
    int checked;
    int checked_after;
    int captured;
    int changed;
    int captured_unknown;
    int first_length;
    int last_length;
    failed_chains = 0;
    checked = 0;
    checked_after = 0;
    captured = 0;
    changed = 0;
    captured_unknown = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int g;
      int errors;
      int needed;
      g = group_of(c);
      errors = 0;
      needed = capture + lengths[c] - 1 + POST_BITS;
      if (strobed[g] < needed) begin
        $display("sim-scan: FAIL %s chain %0d: only %0d periods strobed, %0d needed", level, c, strobed[g], needed);
        errors++;
      end
      for (int e = lengths[c]; e <= strobed[g] && errors < 3; e++) begin
        int source;
        logic expected;
        string inverted;
        source = e - lengths[c] + 1;
        if (e >= capture && source <= capture) begin
          // Had the group shifted instead, scan_out would still show the fill
          changed += known(late_out[c][e]) && late_out[c][e] !== (stream_in[c][source] ^ parities[c]);
          captured_unknown += !known(late_out[c][e]);
          captured++;
          continue;
        end
        expected = stream_in[c][source] ^ parities[c];
        inverted = parities[c] ? ", inverted" : "";
        if (!known(early_out[c][e]) || !known(late_out[c][e])) begin
          $display("sim-scan: FAIL %s chain %0d: scan_out[%0d] is %b/%b (X) after %s, length %0d",
                   level, c, c, early_out[c][e], late_out[c][e], shift_name(e), lengths[c]);
          errors++;
        end else if (early_out[c][e] !== expected || late_out[c][e] !== expected) begin
          $display("sim-scan: FAIL %s chain %0d: scan_out[%0d] is %b/%b after %s, expected %b (scan_in of %s%s)",
                   level, c, c, early_out[c][e], late_out[c][e], shift_name(e), expected, shift_name(source), inverted);
          errors++;
        end
        if (e < capture) begin
          checked++;
        end else begin
          checked_after++;
        end
      end
      failed_chains += errors != 0;
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (group_edges[g] != periods) begin
        $display("sim-scan: FAIL %s %s took %0d clock edges in %0d periods", level, group_name(g), group_edges[g],
                 periods);
        enable_errors++;
      end
      if (group_captures[g] != 1) begin
        $display("sim-scan: FAIL %s %s took %0d edges with scan_en low at its flops, 1 expected", level,
                 group_name(g), group_captures[g]);
        enable_errors++;
      end
    end
`ifdef SCAN_TOP
    for (int n = 0; n < 4; n++) begin
      if (slice_edges[n] != strobed[n + 1] && slice_edges[n] != strobed[n + 1] + 1) begin
        $display("sim-scan: FAIL rop_top u_slice%0d took %0d clock edges in %0d shift periods", n, slice_edges[n],
                 strobed[n + 1]);
        stagger_errors++;
      end
    end
`endif

    if (changed == 0) begin
      $display("sim-scan: FAIL %s the capture changed none of %0d bits seen at scan_out", level, captured);
      enable_errors++;
    end

    failures = failed_chains + enable_errors;
    first_length = MAX_LENGTH;
    last_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_length = lengths[c] < first_length ? lengths[c] : first_length;
      last_length = lengths[c] > last_length ? lengths[c] : last_length;
    end
    $display("sim-scan: %s %0d bits compared before the capture and %0d after it, on %0d chains of %0d to %0d flops, %0d periods a group, to %0.1f ns",
             level, checked, checked_after, CHAINS, first_length, last_length, periods, $realtime);
    $display("sim-scan: %s capture in period %0d changed %0d of %0d bits seen at scan_out (%0d unknown), scan_en probed at %0d flops, unknown for %0.2f ns after each change in a %0.2f ns stop",
             level, capture, changed, captured, captured_unknown, PROBES, scan_en_delay, SCAN_EN_HOLD);
`ifdef SCAN_TOP
    if (stagger_errors != 0) begin
      $display("sim-scan: FAIL %s slice clocks off their phase", level);
    end
    failures += stagger_errors;
`endif
    if (failures == 0) begin
      $display("sim-scan: PASS %s %0d chains, lengths %0d to %0d, shift, capture and shift", level, CHAINS,
               first_length, last_length);
    end else begin
      if (failed_chains != 0) begin
        $display("sim-scan: FAIL %s %0d of %0d chains wrong", level, failed_chains, CHAINS);
      end
      if (enable_errors != 0) begin
        $display("sim-scan: FAIL %s scan_en at the flops: %0d errors", level, enable_errors);
      end
      $fatal(1, "sim-scan: %s failed", level);
    end
    $finish;
  endtask

endmodule
