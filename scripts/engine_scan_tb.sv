// Shifts a random pattern through each scan chain of the engine's netlist, tiles included.
`timescale 1ns / 1ps
module engine_scan_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 64;      // bits compared after each chain has filled
  localparam real PERIOD = 40.0;  // ns, both shift clocks

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0: in shift every flop takes its chain input.
  mce_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift in phase.
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  bit pattern [CHAINS][$];
  logic seen [CHAINS][$];
  int cycles;
  int failures;

  // Delay in cycles at which the output stream equals the input stream, or -1
  function automatic int measured(int chain);
    for (int delay = 1; delay <= cycles - EXTRA / 2; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (seen[chain][t] !== logic'(pattern[chain][t - delay])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $fatal(1);
      end
      if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) pattern[chain].push_back(1'($urandom));
    end

    // RESET
    // test_mode takes each reset straight to the flops of its domain.
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
      @(posedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = measured(chain);
      if (delay == length[chain]) begin
        $display("SCAN chain %0d: %0d flops, the output follows the input after as many cycles", chain, delay);
      end else begin
        failures++;
        if (delay < 0) $display("SCAN chain %0d: the output never follows the input, length %0d", chain, length[chain]);
        else $display("SCAN chain %0d: the output follows the input after %0d cycles, length %0d", chain, delay, length[chain]);
      end
    end
    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
