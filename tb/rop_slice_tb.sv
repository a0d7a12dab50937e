`timescale 1ns/1ps

module rop_slice_tb;
  import rop_ref_pkg::*;
  import rop_stimulus_pkg::*;

  // CLOCK
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real given;
    if ($value$plusargs("period_ns=%f", given)) begin
      if (given > 0.1 && given < 100.0) begin
        clk_period = given;
      end
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic         frag_a_valid = 1'b0;
  logic [127:0] frag_a_data = '0;
  logic         frag_b_valid = 1'b0;
  logic [127:0] frag_b_data = '0;
  logic         frag_credit;
  logic         meta_req_valid;
  logic         meta_req_close;
  logic [4:0]   meta_req_slot;
  logic [23:0]  meta_req_block;
  logic [63:0]  meta_req_data;
  logic         meta_req_credit = 1'b0;
  logic         meta_rsp_valid = 1'b0;
  logic [4:0]   meta_rsp_slot = '0;
  logic [63:0]  meta_rsp_data = '0;
  logic         wr_valid;
  logic [26:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_strb;
  logic         wr_last;
  logic         wr_credit = 1'b0;
  logic [31:0]  cfg_clear_color = '0;
  logic         cfg_flush = 1'b0;
  logic         stat_idle;
  logic         stat_decomp;
  logic         stat_drain;
  logic         stat_compress;
  logic [7:0]   stat_max_wait;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rop_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .frag_a_valid(frag_a_valid),
    .frag_a_data(frag_a_data),
    .frag_b_valid(frag_b_valid),
    .frag_b_data(frag_b_data),
    .frag_credit(frag_credit),
    .meta_req_valid(meta_req_valid),
    .meta_req_close(meta_req_close),
    .meta_req_slot(meta_req_slot),
    .meta_req_block(meta_req_block),
    .meta_req_data(meta_req_data),
    .meta_req_credit(meta_req_credit),
    .meta_rsp_valid(meta_rsp_valid),
    .meta_rsp_slot(meta_rsp_slot),
    .meta_rsp_data(meta_rsp_data),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_last(wr_last),
    .wr_credit(wr_credit),
    .cfg_clear_color(cfg_clear_color),
    .cfg_flush(cfg_flush),
    .stat_idle(stat_idle),
    .stat_decomp(stat_decomp),
    .stat_drain(stat_drain),
    .stat_compress(stat_compress),
    .stat_max_wait(stat_max_wait),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;

  function automatic int rnd(int n);
    return stimulus::rnd(n);
  endfunction

  function automatic int unsigned rand32();
    return stimulus::rand32();
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL seed=%0d t=%0.1f ns cycle=%0d: %s", seed, $realtime, cycle, what);
    end
  endfunction

  // MEMORY BEHIND THE TOP
  // The metadata word and the color data of each block, and the surface that every fragment sent so far makes
  logic [63:0]   md_memory [int unsigned];
  block_bits_t   color_memory [int unsigned];
  block_bits_t   surface [int unsigned];
  logic [3:0]    last_footprint [int unsigned];
  bit            footprint_known [int unsigned];
  int            drain_left [int unsigned];     // beats of uncompressed closes not yet seen
  int            beats_seen [int unsigned];

  function automatic void seed_block(int unsigned block, logic [63:0] word);
    md_memory[block] = word;
    color_memory[block] = stimulus::random_bits();
    surface[block] = rop_ref::metadata_decode(word, cfg_clear_color, color_memory[block]);
    drain_left[block] = 0;
    beats_seen[block] = 0;
  endfunction

  // BENCH SETTINGS
  int credit_delay_max = 4;      // request and beat credits come back 1 to this many cycles late
  int answer_delay_max = 8;
  int send_pct = 100;            // chance of presenting fragments in a cycle that has credits
  bit pairs_allowed = 1'b1;      // two fragments may be presented in one cycle
  bit hold_request_credits = 1'b0;
  bit hold_answers = 1'b0;
  bit channels_held = 1'b0;      // the bench's side of the channels is in reset

  // TOP'S SIDE OF THE CHANNELS
  typedef struct {
    longint      due;
    logic [4:0]  slot;
    logic [63:0] data;
  } answer_t;

  logic [127:0] send_queue[$];
  answer_t      answers[$];
  longint       request_credit_due[$];
  longint       beat_credit_due[$];
  int           frag_credits = rop_pkg::FRAG_CREDITS;
  int           sent_recent[$];
  int           frags_known = 0;
  bit           slot_open [32];
  logic [23:0]  slot_block [32];
  int           open_slots = 0;
  int           closes_compressed = 0;
  int           closes_raw = 0;
  int           beats = 0;
  int           idle_glimpses = 0;
  bit           checking = 1'b0;
  logic [23:0]  closed_blocks[$];

  function automatic longint later(longint last, int delay_max);
    longint due;
    due = cycle + 1 + longint'(rnd(delay_max));
    return (due < last) ? last : due;
  endfunction

  // Requests and beats on the pins in this cycle
  function automatic void take_outputs();
    int closed_ahead;

    // A block's beats follow its close, so the close must have left in an earlier cycle
    closed_ahead = 0;
    if (wr_valid && drain_left.exists(int'(wr_addr[26:3]))) begin
      closed_ahead = drain_left[int'(wr_addr[26:3])];
    end

    if (frag_credit) begin
      frag_credits++;
      frags_known--;
      if (frag_credits > rop_pkg::FRAG_CREDITS) begin
        fail("more fragment credits returned than fragments sent");
      end
    end

    if (meta_req_valid) begin
      int unsigned block;
      block = int'(meta_req_block);
      request_credit_due.push_back(later(request_credit_due.size() > 0 ? request_credit_due[$] : 0,
                                         credit_delay_max));
      if (request_credit_due.size() > rop_pkg::META_CREDITS) begin
        fail($sformatf("%0d requests without credit, the slice holds %0d", request_credit_due.size(),
                       rop_pkg::META_CREDITS));
      end
      if (!meta_req_close) begin
        if (slot_open[meta_req_slot]) begin
          fail($sformatf("open for slot %0d, which is still open", meta_req_slot));
        end
        for (int j = 0; j < 32; j++) begin
          if (slot_open[j] && slot_block[j] == meta_req_block) begin
            fail($sformatf("open of block %06h while slot %0d still has it open", meta_req_block, j));
          end
        end
        if (!md_memory.exists(block)) begin
          fail($sformatf("open of block %06h, which no fragment named", meta_req_block));
          seed_block(block, '0);
        end
        slot_open[meta_req_slot] = 1'b1;
        slot_block[meta_req_slot] = meta_req_block;
        open_slots++;
        answers.push_back('{later(answers.size() > 0 ? answers[$].due : 0, answer_delay_max), meta_req_slot,
                            md_memory[block]});
      end else begin
        string format;
        format = rop_ref::metadata_format_error(meta_req_data);
        if (!slot_open[meta_req_slot] || slot_block[meta_req_slot] != meta_req_block) begin
          fail($sformatf("close of block %06h from slot %0d, which does not hold it open", meta_req_block,
                         meta_req_slot));
        end else begin
          slot_open[meta_req_slot] = 1'b0;
          open_slots--;
        end
        if (format != "") begin
          fail($sformatf("close of block %06h: %s (%016h)", meta_req_block, format, meta_req_data));
        end
        md_memory[block] = meta_req_data;
        closed_blocks.push_back(meta_req_block);
        if (meta_req_data[1:0] == STATE_UNCOMPRESSED) begin
          drain_left[block] += 8;
          closes_raw++;
        end else begin
          closes_compressed++;
          if (footprint_known.exists(block) && meta_req_data[5:2] != last_footprint[block]) begin
            fail($sformatf("compressed close of block %06h has footprint %h, its last fragment %h", meta_req_block,
                           meta_req_data[5:2], last_footprint[block]));
          end
        end
      end
    end

    if (wr_valid) begin
      int unsigned block;
      int beat;
      block = int'(wr_addr[26:3]);
      beat = int'(wr_addr[2:0]);
      beats++;
      beat_credit_due.push_back(later(beat_credit_due.size() > 0 ? beat_credit_due[$] : 0, credit_delay_max));
      if (beat_credit_due.size() > rop_pkg::WR_CREDITS) begin
        fail($sformatf("%0d beats without credit, the slice holds %0d", beat_credit_due.size(),
                       rop_pkg::WR_CREDITS));
      end
      if (!drain_left.exists(block)) begin
        fail($sformatf("beat %0d of block %06h, which no fragment named", beat, block));
      end else begin
        if (beat != beats_seen[block] % 8) begin
          fail($sformatf("beat %0d of block %06h where beat %0d was due", beat, block, beats_seen[block] % 8));
        end
        if (wr_last != (beat == 7)) begin
          fail($sformatf("wr_last %0b on beat %0d of block %06h", wr_last, beat, block));
        end
        if (closed_ahead <= 0) begin
          fail($sformatf("beat %0d of block %06h before its close on the request channel", beat, block));
        end
        beats_seen[block]++;
        drain_left[block]--;
        for (int i = 0; i < 8; i++) begin
          for (int b = 0; b < 4; b++) begin
            if (wr_strb[4 * i + b]) begin
              color_memory[block][32 * (8 * beat + i) + 8 * b +: 8] = wr_data[32 * i + 8 * b +: 8];
            end
          end
        end
      end
    end
  endfunction

  // STATUS
  // stat_idle is registered from the state of the cycle before, and fragments reach that state through the pin
  // register, so a fragment counts from the second cycle after it was presented. Requests and beats count from the
  // cycle they are on the pins, and credits and answers until the cycle the bench drives them.
  function automatic void check_idle();
    if (!checking || !stat_idle) begin
      return;
    end
    idle_glimpses++;
    if (frags_known != 0) begin
      fail($sformatf("stat_idle high with %0d fragments in the slice", frags_known));
    end
    if (request_credit_due.size() != 0) begin
      fail($sformatf("stat_idle high with %0d request credits away%s", request_credit_due.size(),
                     meta_req_valid ? ", one of them for a request in this cycle" : ""));
    end
    if (beat_credit_due.size() != 0) begin
      fail($sformatf("stat_idle high with %0d beat credits away", beat_credit_due.size()));
    end
    if (answers.size() != 0) begin
      fail($sformatf("stat_idle high with %0d opens unanswered", answers.size()));
    end
    if (open_slots != 0) begin
      fail($sformatf("stat_idle high with %0d blocks open", open_slots));
    end
  endfunction

  // Fragments, answers and credits for the next edge
  function automatic void drive_inputs();
    int count;

    count = 0;
    if (send_queue.size() > 0 && frag_credits > 0 && rnd(100) < send_pct) begin
      count = (pairs_allowed && send_queue.size() > 1 && frag_credits > 1 && rnd(3) != 0) ? 2 : 1;
    end
    frag_a_valid = count > 0;
    frag_b_valid = count > 1;
    for (int k = 0; k < count; k++) begin
      logic [127:0] word;
      int unsigned block;
      word = send_queue.pop_front();
      block = int'(word[119:96]);
      if (k == 0) begin
        frag_a_data = word;
      end else begin
        frag_b_data = word;
      end
      for (int n = 0; n < 64; n++) begin
        if (rop_ref::fragment_mask(word)[n]) begin
          surface[block][32 * n +: 32] = word[31:0];
        end
      end
      last_footprint[block] = rop_ref::fragment_footprint(word);
      frag_credits--;
    end
    sent_recent.push_back(count);
    while (sent_recent.size() > 2) begin
      frags_known += sent_recent.pop_front();
    end

    meta_rsp_valid = 1'b0;
    meta_rsp_slot = 5'(rand32());
    meta_rsp_data = {rand32(), rand32()};
    if (!hold_answers && answers.size() > 0 && answers[0].due <= cycle) begin
      meta_rsp_valid = 1'b1;
      meta_rsp_slot = answers[0].slot;
      meta_rsp_data = answers[0].data;
      void'(answers.pop_front());
    end

    meta_req_credit = !hold_request_credits && request_credit_due.size() > 0 && request_credit_due[0] <= cycle;
    if (meta_req_credit) begin
      void'(request_credit_due.pop_front());
    end
    wr_credit = beat_credit_due.size() > 0 && beat_credit_due[0] <= cycle;
    if (wr_credit) begin
      void'(beat_credit_due.pop_front());
    end
  endfunction

  // Just after each falling edge: read the cycle's outputs, check, and drive the next rising edge
  initial begin
    forever begin
      @(negedge clk);
      #0.05;
      cycle++;
      if (rst_n && !channels_held) begin
        take_outputs();
        check_idle();
        drive_inputs();
      end
    end
  end

  // PHASES
  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while (send_queue.size() > 0 && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  // Flush, wait until the slice reports idle with every block closed, and compare what memory now decodes to
  task automatic flush_and_compare(string phase);
    int quiet;
    int guard;
    wait_sent();
    settle(4);
    cfg_flush = 1'b1;
    quiet = 0;
    guard = 0;
    while (quiet < 8 && guard < 4000) begin
      @(negedge clk);
      #0.1;
      guard++;
      quiet = (stat_idle && open_slots == 0 && answers.size() == 0 && request_credit_due.size() == 0
               && beat_credit_due.size() == 0) ? quiet + 1 : 0;
    end
    cfg_flush = 1'b0;
    if (quiet < 8) begin
      fail($sformatf("%s: slice not idle %0d cycles after the flush (%0d blocks open)", phase, guard, open_slots));
    end
    foreach (surface[block]) begin
      block_bits_t seen;
      if (drain_left[block] != 0) begin
        fail($sformatf("%s: block %06h is %0d beats off the eight of each uncompressed close", phase, block,
                       drain_left[block]));
      end
      seen = rop_ref::metadata_decode(md_memory[block], cfg_clear_color, color_memory[block]);
      for (int n = 0; n < 64; n++) begin
        if (seen[32 * n +: 32] != surface[block][32 * n +: 32]) begin
          fail($sformatf("%s: block %06h sample %0d is %08h, expected %08h (state %0d)", phase, block, n,
                         seen[32 * n +: 32], surface[block][32 * n +: 32], md_memory[block][1:0]));
          break;
        end
      end
    end
  endtask

  function automatic int unsigned new_block();
    int unsigned block;
    do begin
      block = {rand32()} & 32'h00FF_FFFC;
    end while (md_memory.exists(block));
    return block;
  endfunction

  // A block whose last close is compressed leaves the slice idle while that close waits for the channel
  task automatic compressed_closes();
    int unsigned block;
    int raw_before;
    logic [31:0] color;
    logic [31:0] steps_x;
    logic [31:0] steps_y;

    raw_before = closes_raw;

    // Full cover, kept as a constant in its slot
    block = new_block();
    seed_block(block, '0);
    footprint_known[block] = 1'b1;
    send_queue.push_back(stimulus::full_cover(block, rand32()));
    settle(40);
    flush_and_compare("full cover");

    // Four 2x2 coarse pixels of one color
    block = new_block();
    seed_block(block, stimulus::random_metadata(STATE_UNCOMPRESSED));
    footprint_known[block] = 1'b1;
    color = rand32();
    for (int q = 0; q < 4; q++) begin
      send_queue.push_back(rop_ref::pack_fragment(color, '1, 24'(block), 2 * (q % 2), 2 * (q / 2), 1, 1));
    end
    settle(40);
    flush_and_compare("constant from 2x2 fragments");

    // Sixteen pixels on a plane
    block = new_block();
    seed_block(block, '0);
    footprint_known[block] = 1'b1;
    color = rand32();
    steps_x = stimulus::random_steps(1'b0);
    steps_y = stimulus::random_steps(1'b0);
    for (int p = 0; p < 16; p++) begin
      send_queue.push_back(stimulus::pixel_fragment(block, p % 4, p / 4,
                                                    stimulus::plane_pixel(color, steps_x, steps_y, p % 4, p / 4)));
    end
    settle(60);
    flush_and_compare("plane from pixels");

    if (closes_raw != raw_before) begin
      fail($sformatf("%0d of the compressible blocks drained with data beats", closes_raw - raw_before));
    end
  endtask

  // One pixel into a constant block: a decompression pass, then eight beats
  task automatic fill_and_drain();
    int unsigned block;
    int raw_before;
    block = new_block();
    seed_block(block, stimulus::random_metadata(STATE_CONSTANT));
    raw_before = closes_raw;
    send_queue.push_back(stimulus::pixel_fragment(block, 3, 3, rand32()));
    settle(40);
    flush_and_compare("pixel into a constant block");
    if (closes_raw != raw_before + 1) begin
      fail("a constant block with one other pixel did not drain");
    end
  endtask

  // Random traffic over more blocks than slots, so that blocks are evicted and opened again under load
  task automatic traffic(int count, int blocks);
    int unsigned pool[$];
    for (int i = 0; i < blocks; i++) begin
      int unsigned block;
      block = new_block();
      seed_block(block, stimulus::random_metadata(2'(rnd(4))));
      pool.push_back(block);
    end
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(stimulus::mixed_fragment(pool[rnd(pool.size())], rand32()));
    end
    flush_and_compare("traffic");
  endtask

  // DIRECTED PHASES
  function automatic int unsigned clear_block();
    int unsigned block;
    block = new_block();
    seed_block(block, '0);
    return block;
  endfunction

  // Sample 0 of pixel (0,0) alone, so the block stays partly written
  function automatic logic [127:0] first_sample(int unsigned block);
    return rop_ref::pack_fragment(rand32(), 64'h1, 24'(block), 0, 0, 0, 0);
  endfunction

  function automatic void phase_report(string phase, int errors_before);
    $display("%s: %0d errors, cycle %0d", phase, errors - errors_before, cycle);
  endfunction

  task automatic wait_answered(int expected_open, string phase);
    int guard;
    guard = 0;
    wait_sent();
    while ((open_slots != expected_open || answers.size() != 0 || request_credit_due.size() != 0)
           && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (open_slots != expected_open || answers.size() != 0) begin
      fail($sformatf("%s: %0d blocks open and %0d unanswered, expected %0d open and all answered", phase,
                     open_slots, answers.size(), expected_open));
    end
  endtask

  // Eight clear blocks are opened and their answers held. A full cover of a ninth block then reaches the pins on
  // edge 0, and the eight answers follow on edges 1 to 8. An answer that starts no pass is not older work, so the
  // full cover must update its slot within 8 cycles of the pins, and MAX_WAIT must show it.
  task automatic full_cover_among_answers();
    int unsigned block;
    logic [127:0] full;
    logic [7:0] wait_before;
    longint edge_zero;
    int guard;
    int errors_before;

    errors_before = errors;
    pairs_allowed = 1'b0;
    hold_answers = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send_queue.push_back(stimulus::pixel_fragment(clear_block(), 1, 1, rand32()));
    end
    wait_sent();
    guard = 0;
    while ((answers.size() != 8 || request_credit_due.size() != 0) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    settle(8);
    #0.1;
    if (answers.size() != 8 || open_slots != 8) begin
      fail($sformatf("full cover among answers: %0d blocks open and %0d answers held, expected 8 and 8",
                     open_slots, answers.size()));
    end

    // Each of the eight fragments had at most seven older ones ahead of it
    wait_before = stat_max_wait;
    if (wait_before > 8 + 7) begin
      fail($sformatf("full cover among answers: MAX_WAIT %0d after eight plain fragments one a cycle, %s %0d",
                     wait_before, "the bound is", 8 + 7));
    end

    block = clear_block();
    footprint_known[block] = 1'b1;
    full = stimulus::full_cover(block, rand32());
    @(negedge clk);
    send_queue.push_back(full);
    #0.1;
    edge_zero = cycle;
    if (!frag_a_valid || frag_a_data != full || frag_b_valid) begin
      fail("full cover among answers: the full cover was not presented alone");
    end
    for (int k = 0; k < answers.size(); k++) begin
      answers[k].due = edge_zero + 1 + k;
    end
    hold_answers = 1'b0;

    // Well past edge 8, so that MAX_WAIT has taken the full cover's wait
    settle(24);
    #0.1;
    if (stat_max_wait > 8 && stat_max_wait > wait_before) begin
      fail($sformatf("full cover among answers: MAX_WAIT %0d, the full cover must update its slot within 8 cycles",
                     stat_max_wait));
    end
    $display("full cover among answers: MAX_WAIT %0d before the full cover, %0d after", wait_before,
             stat_max_wait);

    pairs_allowed = 1'b1;
    flush_and_compare("full cover among answers");
    phase_report("full cover among answers", errors_before);
  endtask

  // Thirty-one partly written clear blocks are opened and answered. A 32nd block takes the last slot and its
  // open takes the request credit, which the bench then keeps for 400 cycles. A 33rd block evicts a partly written
  // block, whose close cannot leave, so none of its beats may leave either.
  task automatic close_held_by_credit();
    int beats_before;
    int raw_before;
    int guard;
    int errors_before;

    errors_before = errors;
    pairs_allowed = 1'b0;
    for (int i = 0; i < 31; i++) begin
      send_queue.push_back(first_sample(clear_block()));
    end
    wait_answered(31, "close held by the credit");

    hold_request_credits = 1'b1;
    send_queue.push_back(first_sample(clear_block()));
    guard = 0;
    while ((open_slots != 32 || answers.size() != 0) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (open_slots != 32 || request_credit_due.size() != 1) begin
      fail($sformatf("close held by the credit: %0d blocks open and %0d request credits away, expected 32 and 1",
                     open_slots, request_credit_due.size()));
    end

    beats_before = beats;
    raw_before = closes_raw;
    send_queue.push_back(first_sample(clear_block()));
    settle(400);
    if (beats != beats_before) begin
      fail($sformatf("close held by the credit: %0d beats left while no close could leave", beats - beats_before));
    end

    hold_request_credits = 1'b0;
    guard = 0;
    while ((closes_raw < raw_before + 1 || beats < beats_before + 8) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (closes_raw != raw_before + 1 || beats != beats_before + 8) begin
      fail($sformatf("close held by the credit: %0d uncompressed closes and %0d beats after the credit, %s",
                     closes_raw - raw_before, beats - beats_before, "expected 1 and 8"));
    end

    pairs_allowed = 1'b1;
    flush_and_compare("close held by the credit");
    phase_report("close held by the credit", errors_before);
  endtask

  // Forty new blocks arrive one a cycle at an empty slice, each partly written, four times over. Opens queue up
  // behind the one request credit, which comes back 1 to 3 cycles after each request, so the evictions that start
  // once the slots run out push their closes while opens are still being sent.
  task automatic closes_among_opens();
    int delay_before;
    int raw_before;
    int errors_before;

    errors_before = errors;
    delay_before = credit_delay_max;
    credit_delay_max = 3;
    pairs_allowed = 1'b0;
    for (int round = 0; round < 4; round++) begin
      raw_before = closes_raw;
      for (int i = 0; i < 40; i++) begin
        send_queue.push_back(first_sample(clear_block()));
      end
      flush_and_compare("closes among opens");
      if (closes_raw != raw_before + 40) begin
        fail($sformatf("closes among opens: %0d uncompressed closes, expected 40", closes_raw - raw_before));
      end
    end

    pairs_allowed = 1'b1;
    credit_delay_max = delay_before;
    phase_report("closes among opens", errors_before);
  endtask

  // RESET IN MID-TRAFFIC
  // The bench plays a top that is reset with the slice, so everything in flight on the channels is dropped at both
  // ends, fragments not yet presented are withdrawn, and open blocks are lost: the surface is what memory holds.
  function automatic void drop_channels();
    answers.delete();
    request_credit_due.delete();
    beat_credit_due.delete();
    send_queue.delete();
    sent_recent.delete();
    frag_credits = rop_pkg::FRAG_CREDITS;
    frags_known = 0;
    open_slots = 0;
    foreach (slot_open[j]) begin
      slot_open[j] = 1'b0;
    end
    foreach (surface[block]) begin
      surface[block] = rop_ref::metadata_decode(md_memory[block], cfg_clear_color, color_memory[block]);
      drain_left[block] = 0;
      beats_seen[block] = 0;
    end
    frag_a_valid = 1'b0;
    frag_b_valid = 1'b0;
    meta_rsp_valid = 1'b0;
    meta_req_credit = 1'b0;
    wr_credit = 1'b0;
  endfunction

  // rst_n is low for one edge, so the logic behind the slice's pin register sees exactly one reset edge. The
  // outputs of the two edges before that one come from a slice that is about to be reset and are dropped.
  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    channels_held = 1'b1;
    drop_channels();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    channels_held = 1'b0;
  endtask

  // EVICTION ORDER
  // Thirty-two clear blocks, one a cycle, take every slot in that order
  task automatic open_all(output int unsigned recent[$], input string phase);
    recent.delete();
    for (int i = 0; i < 32; i++) begin
      recent.push_back(clear_block());
      send_queue.push_back(first_sample(recent[i]));
    end
    wait_answered(32, phase);
    settle(16);
  endtask

  // Every open block is touched again in a shuffled order. Then each step touches a few blocks and brings one new
  // block, once the one before has been answered, and the new block must evict the open block that a fragment
  // touched least recently. Every slot has been evictable for many cycles when a new block arrives, so the
  // pipelined victim choice has no just-evictable slot to pass over.
  task automatic evict_in_touch_order(int unsigned recent[$], int steps, string phase);
    int closes_before;
    int guard;

    for (int i = 31; i > 0; i--) begin
      int unsigned swap;
      int k;
      k = rnd(i + 1);
      swap = recent[i];
      recent[i] = recent[k];
      recent[k] = swap;
    end
    foreach (recent[i]) begin
      send_queue.push_back(stimulus::pixel_fragment(recent[i], 1 + i % 3, 1 + i % 2, rand32()));
    end
    closes_before = closed_blocks.size();
    wait_sent();
    settle(16);
    if (closed_blocks.size() != closes_before) begin
      fail($sformatf("%s: %0d closes while every fragment hit an open block", phase,
                     closed_blocks.size() - closes_before));
    end

    for (int step = 0; step < steps; step++) begin
      int unsigned fresh;
      for (int k = rnd(4); k > 0; k--) begin
        int pick;
        int unsigned block;
        pick = rnd(recent.size());
        block = recent[pick];
        recent.delete(pick);
        recent.push_back(block);
        send_queue.push_back(stimulus::pixel_fragment(block, rnd(4), rnd(4), rand32()));
      end
      fresh = clear_block();
      send_queue.push_back(first_sample(fresh));
      closes_before = closed_blocks.size();
      guard = 0;
      while (closed_blocks.size() == closes_before && guard < 400) begin
        @(negedge clk);
        guard++;
      end
      if (closed_blocks.size() != closes_before + 1) begin
        fail($sformatf("%s: step %0d brought %0d closes for one new block", phase, step,
                       closed_blocks.size() - closes_before));
      end else if (closed_blocks[$] != 24'(recent[0])) begin
        fail($sformatf("%s: step %0d evicted block %06h, the least recently touched is %06h", phase, step,
                       closed_blocks[$], recent[0]));
      end
      void'(recent.pop_front());
      recent.push_back(fresh);
      wait_answered(32, phase);
      settle(8);
    end
  endtask

  // After the reset at power-up, then after each of two one-cycle resets that arrive while fragments touch the open
  // blocks one a cycle, least recently touched first. The resets fall 12 and 15 cycles after the touches start, so
  // that touches are under way on both sides of the reset edge. After the first reset the slice must report idle,
  // and after the second the next fragment comes in the first cycle after the reset.
  task automatic least_recently_touched();
    int unsigned recent[$];
    int errors_before;

    errors_before = errors;
    pairs_allowed = 1'b0;

    open_all(recent, "least recently touched");
    evict_in_touch_order(recent, 40, "least recently touched");
    flush_and_compare("least recently touched");

    for (int round = 0; round < 2; round++) begin
      open_all(recent, "touches across a reset");
      foreach (recent[i]) begin
        send_queue.push_back(stimulus::pixel_fragment(recent[i], rnd(4), rnd(4), rand32()));
      end
      settle(12 + 3 * round);
      reset_pulse();
      if (round == 0) begin
        settle(8);
        #0.1;
        if (!stat_idle) begin
          fail("touches across a reset: stat_idle low after the reset with nothing sent");
        end
      end
      open_all(recent, "touches across a reset");
      evict_in_touch_order(recent, 40, "touches across a reset");
      flush_and_compare("touches across a reset");
    end

    pairs_allowed = 1'b1;
    phase_report("least recently touched", errors_before);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    stimulus::set_seed(seed);
    cfg_clear_color = rand32();

    rst_n = 1'b0;
    settle(8);
    rst_n = 1'b1;
    settle(4);
    checking = 1'b1;
    settle(20);
    if (!stat_idle) begin
      fail("stat_idle low after reset with nothing sent");
    end

    full_cover_among_answers();
    close_held_by_credit();
    closes_among_opens();
    least_recently_touched();

    compressed_closes();
    fill_and_drain();

    credit_delay_max = 12;
    answer_delay_max = 20;
    send_pct = 60;
    traffic(300, 44);
    compressed_closes();

    credit_delay_max = 2;
    answer_delay_max = 4;
    send_pct = 100;
    traffic(300, 12);
    compressed_closes();

    if (idle_glimpses == 0) begin
      fail("stat_idle never checked high");
    end
    $display("slice bench: %0d compressed and %0d drained closes, %0d beats, %0d cycles", closes_compressed,
             closes_raw, beats, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL seed=%0d: %0d errors", seed, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0 * clk_period);
    $display("BENCH FAIL seed=%0d: watchdog at cycle %0d", seed, cycle);
    $finish;
  end

endmodule
