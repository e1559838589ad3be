# Source files of the testbench build, in compile order
#
# Kit cells that the RTL instantiates are taken from the platform's Verilog
# into the build folder. The clock gate gets a small behavioural model instead,
# because the kit's own model relies on timing checks to drive its latch.
kit_cells=build/bench/kit_cells.sv
kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

write_kit_cells() {
  mkdir -p build/bench
  : > "$kit_cells"
  for cell in $(grep -rho '[A-Za-z0-9]*_ASAP7_75t_[RLS]L*' rtl | sort -u); do
    case "$cell" in
      ICG*)
        cat >> "$kit_cells" <<CELL
module $cell (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL
        ;;
      *)
        awk -v name="$cell" '$1 == "module" && $2 == name { copy = 1 } copy { print } copy && /^endmodule/ { exit }' \
          "$kit_verilog"/asap7sc7p5t_*.v >> "$kit_cells"
        ;;
    esac
  done
}

bench_files() {
  write_kit_cells
  echo "$kit_cells"
  ls rtl/lqp_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv
  echo tb/lqp_model.sv
  echo tb/lqp_core_model.sv
  echo tb/lqp_slice_checker.sv
  echo tb/lqp_tb.sv
}
