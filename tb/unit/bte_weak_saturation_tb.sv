// Wraps the top-level bench on the RTL and answers its counter presets by writing the register
// in bte_regs, for the runs that must reach a counter's limit. It reaches inside the design, so
// it is not one of the sign-off command's benches and cannot run on a netlist.
module bte_weak_saturation_tb;

  bte_tb bench ();

  // PRESET
  // The write lands at a falling edge of clk_core, between two updates of the counter.
  always @(bench.preset_calls) begin
    @(negedge bench.clk_core);
    case (bench.preset_counter)
      bte_tb_pkg::COUNT_BURSTS: bench.dut.u_aon.u_regs.counter[0] = bench.preset_value;
      bte_tb_pkg::COUNT_WEAK:   bench.dut.u_aon.u_regs.weak_count = bench.preset_value;
      default: $display("ERROR no preset for counter %0d", bench.preset_counter);
    endcase
    bench.preset_served = bench.preset_calls;
  end

endmodule
