// Clear timing probe

`timescale 1ns/1ps

module txa_clear_probe;
  import txa_tb_pkg::*;

  bit busy_before = 1'b0;
  bit power_clear_before = 1'b0;
  bit count_clear_before = 1'b0;
  longint cycle;

  initial clear_probe_present = 1'b1;

  // Sample the fit sequencer, the core side of the register bridge and the
  // power accumulators once a core cycle, after the edge
  always @(posedge berm_txa_tb.core_clk) begin
    #(MONITOR_POINT);
    cycle = berm_txa_tb.core_cycle;

    // pass window, cycle 0 to the last busy cycle
    if (berm_txa_tb.dut.u_fit_seq.seq_start === 1'b1) probe_pass_start.push_back(cycle);
    if (busy_before && berm_txa_tb.dut.u_fit_seq.busy !== 1'b1) probe_pass_last.push_back(cycle - 1);
    busy_before = berm_txa_tb.dut.u_fit_seq.busy === 1'b1;

    // CMD writes as they reach the core
    if (berm_txa_tb.dut.u_core_bridge.start === 1'b1 && berm_txa_tb.dut.u_core_bridge.br_write === 1'b1 &&
        berm_txa_tb.dut.u_core_bridge.is_cmd === 1'b1) begin
      probe_write_cycle.push_back(cycle);
      probe_write_bits.push_back(berm_txa_tb.dut.u_core_bridge.br_wdata);
    end

    // a strobe must leave its sums or counter at zero in the next cycle
    if (power_clear_before && (berm_txa_tb.dut.u_power_acc.samples !== '0 ||
                               berm_txa_tb.dut.u_power_acc.first_acc !== '0 ||
                               berm_txa_tb.dut.u_power_acc.second_acc !== '0)) begin
      probe_effect_errors++;
      $display("FAIL clear_probe: power sums not zero in core cycle %0d, after the clear strobe", cycle);
    end
    if (count_clear_before && berm_txa_tb.dut.u_fit_seq.pass_count !== '0) begin
      probe_effect_errors++;
      $display("FAIL clear_probe: pass count not zero in core cycle %0d, after the clear strobe", cycle);
    end

    // clear strobes
    power_clear_before = berm_txa_tb.dut.u_fit_seq.power_clear === 1'b1;
    count_clear_before = berm_txa_tb.dut.u_fit_seq.count_clear === 1'b1;
    if (power_clear_before) probe_power_clear.push_back(cycle);
    if (count_clear_before) probe_count_clear.push_back(cycle);
  end

endmodule

bind berm_txa_tb txa_clear_probe u_clear_probe ();
