// Chain ends and shift clocks of a scan shift testbench
// It is included in the testbench module after CHAINS is set there.
  logic clk;
  logic pclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .pclk     (pclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
