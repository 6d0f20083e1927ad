// Power run probes

// Count register-file accesses after core reset release and inside the window
module egq_macro_access #(parameter string KIND = "") (
  input wclk,
  input rclk,
  input wen_in,
  input ren_in
);
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;
  longint writes = 0;
  longint reads = 0;
  longint window_writes = 0;
  longint window_reads = 0;
  longint enabled_cycles = 0;
  longint enable_rises = 0;

  initial begin
    void'($value$plusargs("window_start_ns=%f", window_start_ns));
    void'($value$plusargs("window_end_ns=%f", window_end_ns));
  end

  function automatic bit released();
    return tb_hazelwood_egq.rst_n === 1'b1;
  endfunction

  function automatic bit in_window();
    return $realtime >= window_start_ns && $realtime < window_end_ns;
  endfunction

  always @(posedge wclk)
    if (wen_in && released()) begin
      writes++;
      if (in_window())
        window_writes++;
    end

  always @(posedge rclk)
    if (ren_in && released()) begin
      reads++;
      if (in_window())
        window_reads++;
    end

  // Catch an enable held high under a stopped clock, or a pulse between edges
  always @(posedge tb_hazelwood_egq.clk)
    if ((wen_in || ren_in) && released())
      enabled_cycles++;

  always @(posedge wen_in)
    if (released())
      enable_rises++;

  always @(posedge ren_in)
    if (released())
      enable_rises++;

  final
    $display("ACCESS %m kind %s writes %0d reads %0d window_writes %0d window_reads %0d enabled_cycles %0d enable_rises %0d",
             KIND, writes, reads, window_writes, window_reads, enabled_cycles, enable_rises);
endmodule

bind fakeregfile_128x64 egq_macro_access #(.KIND("128x64")) access (.*);
bind fakeregfile_64x64 egq_macro_access #(.KIND("64x64")) access (.*);

// Count the window's core cycles and dump the activity from the window start
module egq_power_window;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;
  string activity_file = "";
  longint cycles = 0;
  real release_ns = -1.0;

  initial begin
    void'($value$plusargs("window_start_ns=%f", window_start_ns));
    void'($value$plusargs("window_end_ns=%f", window_end_ns));
    if ($value$plusargs("activity_vcd=%s", activity_file)) begin
      if (window_start_ns < 0.0 || window_end_ns <= window_start_ns)
        $display("ERROR: activity dump asked for without a window");
      else begin
        #(window_start_ns);
        $display("WINDOW dump starts at %0.3f ns", $realtime);
        $dumpfile(activity_file);
        $dumpvars(0, tb_hazelwood_egq.dut);
      end
    end
  end

  always @(posedge tb_hazelwood_egq.clk)
    if ($realtime >= window_start_ns && $realtime < window_end_ns)
      cycles++;

  always @(posedge tb_hazelwood_egq.rst_n)
    if (release_ns < 0.0)
      release_ns = $realtime;

  final
    $display("WINDOW start_ns %0.3f end_ns %0.3f cycles %0d release_ns %0.3f end_of_run_ns %0.3f", window_start_ns,
             window_end_ns, cycles, release_ns, $realtime);
endmodule

bind tb_hazelwood_egq egq_power_window power_window ();
