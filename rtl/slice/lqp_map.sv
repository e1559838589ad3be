// Write-back map, one 1024-bit row a warp across four SRAMs.
//
// Each row holds eight 128-bit slots, slot k in bits 128*k+127:128*k, and
// SRAM i holds slots 2*i and 2*i+1.
//
//   slot bits  field
//   0          present
//   4:1        qx of the top-left fine quad
//   8:5        qy of the top-left fine quad
//   72:9       coverage, lane l in 16*l+24:16*l+9
//   88:73      fine quads touched, lane l in 4*l+76:4*l+73 (2x2, row-major)
//   91:89      draw (slot 0 only)
//   95:92      rate (slot 0 only)
//   97:96      samples_log2 (slot 0 only)
//   104:98     tile_x (slot 0 only)
//   111:105    tile_y (slot 0 only)
//   127:112    zero
//
// A closing warp's write has priority. A read that meets it is not granted
// and is asked again in the next cycle.
module lqp_map (
  input  logic          clk,

  input  logic          write,
  input  logic [5:0]    write_row,
  input  logic [1023:0] write_data,

  input  logic          read_request,
  input  logic [5:0]    read_row,
  output logic          read_grant,
  output logic [1023:0] read_data
);

  logic       enable;
  logic [5:0] address;

  assign read_grant = read_request & ~write;
  assign enable = write | read_request;
  assign address = write ? write_row : read_row;

  for (genvar i = 0; i < 4; i++) begin : g_ram
    lqp_map_ram u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (address),
      .write_data (write_data[256*i+:256]),
      .read_data  (read_data[256*i+:256])
    );
  end

endmodule
