// Traces the workload run's measurement window in the gate-level simulation.
module workload_window (
  input logic clk,
  input bit   window_open
);
  import "DPI-C" function void workload_trace(input int on);

  int limit;
  int cycles;
  realtime start;

  initial begin
    if (!$value$plusargs("vcd_cycles=%d", limit)) begin
      limit = 0;
    end
    cycles = 0;
    wait (window_open);
    start = $realtime;
    workload_trace(1);

    // A limit of 0 traces the whole window, which ends where the bench stops counting
    while (window_open && (limit == 0 || cycles < limit)) begin
      @(negedge clk or negedge window_open);
      if (window_open) begin
        cycles++;
      end
    end
    workload_trace(0);
    $display("workload-vcd: traced %0d cycles from %0.3f ns to %0.3f ns%s", cycles, start, $realtime,
             window_open ? ", inside the window" : ", to the window's end");
  end

endmodule

bind rop_tb workload_window u_workload_window (.clk(clk), .window_open(window_open));
