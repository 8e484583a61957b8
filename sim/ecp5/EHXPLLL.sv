// Behavioural ECP5 PLL for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  // INPUT PERIOD
  // LOCK changes on a CLKI edge, so it is written nonblocking. Written
  // blocking, a flop on CLKI sampled the new or the old value depending on
  // which process the simulator ran first.
  realtime last_edge = 0;
  realtime period_in = 0;
  int      stable    = 0;
  logic    running   = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable  = 0;
      running <= 1'b0;
    end else begin
      if (last_edge > 0) begin
        realtime now_period;
        now_period = $realtime - last_edge;
        if (period_in > 0 && now_period < 1.01 * period_in && now_period > 0.99 * period_in)
          stable = stable + 1;
        else
          stable = 0;
        period_in = now_period;
      end
      last_edge = $realtime;
      // LOCK after 64 stable reference periods
      if (stable >= 64) running <= 1'b1;
    end
  end

  // A reference that stops for four periods drops LOCK and the outputs.
  always begin
    if (period_in > 0) #(period_in) ;
    else #1000;
    if (running && $realtime - last_edge > 4 * period_in) begin
      running <= 1'b0;
      stable  = 0;
    end
  end

  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // OUTPUT TIMING
  // The feedback divider sets the output selected by FEEDBK_PATH. Only CLKOP
  // feedback (external or internal) is modelled.
  function automatic realtime vco_period();
    return period_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  // Zero phase is CPHASE = DIV - 1, as the vendor tools set it. FPHASE adds
  // eighths of a VCO period.
  function automatic realtime phase_delay(input int div, input int cphase, input int fphase);
    real steps;
    steps = real'(cphase - (div - 1)) + real'(fphase) / 8.0;
    while (steps < 0) steps = steps + div;
    while (steps >= div) steps = steps - div;
    return steps * vco_period();
  endfunction

  // OUTPUT DELAY AND JITTER
  // +NAME_delay_ps=N puts every output of the instance NAME (pll_b, say) N ps
  // later than its divider phase, as insertion and lock do in a real PLL.
  // +NAME_jitter_ps=J then makes each edge up to J ps late of its place, so
  // that a crossing between two locked clocks whose edges nearly meet takes
  // a cycle more on some transfers than on others, as in hardware. NAME is
  // the part of the instance path after its last dot, which a flattened
  // netlist keeps. Each output draws its jitter from a generator of its own,
  // so the testbench's random draws stay as they are.
  string   instance_path = $sformatf("%m");
  realtime output_delay  = 0;
  int      output_jitter = 0;

  initial begin
    string name;
    int value;
    name = "";
    for (int i = instance_path.len() - 1; i >= 0 && instance_path[i] != "."; i--)
      name = {instance_path.substr(i, i), name};
    if ($value$plusargs({name, "_delay_ps=%d"}, value)) begin
      if (value < 0) $fatal(1, "%s: +%s_delay_ps=%0d is negative", instance_path, name, value);
      output_delay = value;
      $display("%s: outputs %0d ps late", instance_path, value);
    end
    if ($value$plusargs({name, "_jitter_ps=%d"}, value)) begin
      if (value < 0) $fatal(1, "%s: +%s_jitter_ps=%0d is negative", instance_path, name, value);
      output_jitter = value;
      $display("%s: output edges up to %0d ps late of their places", instance_path, value);
    end
  end

  // Time from one edge of an output to its next. Each output has its own
  // generator state and the lateness of the edge it made last.
  int unsigned jitter_state[4] = '{1, 2, 3, 4};
  realtime     edge_late[4];

  function automatic realtime next_edge(input int index, input int div);
    realtime half, late;
    half = vco_period() * div / 2;
    late = 0;
    if (output_jitter > 0) begin
      if (output_jitter >= half) $fatal(1, "%s: jitter of %0d ps against a half period of %0.0f ps",
                                        instance_path, output_jitter, half);
      jitter_state[index] = jitter_state[index] ^ (jitter_state[index] << 13);
      jitter_state[index] = jitter_state[index] ^ (jitter_state[index] >> 17);
      jitter_state[index] = jitter_state[index] ^ (jitter_state[index] << 5);
      late = jitter_state[index] % (output_jitter + 1);
    end
    next_edge = half + late - edge_late[index];
    edge_late[index] = late;
  endfunction

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  // OUTPUT GENERATORS
  // Each output starts from the first reference edge after lock and then
  // follows the measured reference period. A zero phase is not waited as a
  // #0, which would put the first edge after the rest of the time step.
  always begin
    realtime phase;
    wait (running);
    @(posedge CLKI);
    phase = phase_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) + output_delay;
    edge_late[0] = 0;
    if (phase > 0) #(phase);
    while (running) begin
      CLKOP = (CLKOP_ENABLE == "ENABLED");
      #(next_edge(0, CLKOP_DIV));
      CLKOP = 1'b0;
      #(next_edge(0, CLKOP_DIV));
    end
  end

  always begin
    realtime phase;
    wait (running);
    @(posedge CLKI);
    phase = phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) + output_delay;
    edge_late[1] = 0;
    if (phase > 0) #(phase);
    while (running) begin
      CLKOS = (CLKOS_ENABLE == "ENABLED");
      #(next_edge(1, CLKOS_DIV));
      CLKOS = 1'b0;
      #(next_edge(1, CLKOS_DIV));
    end
  end

  always begin
    realtime phase;
    wait (running);
    @(posedge CLKI);
    phase = phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) + output_delay;
    edge_late[2] = 0;
    if (phase > 0) #(phase);
    while (running) begin
      CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
      #(next_edge(2, CLKOS2_DIV));
      CLKOS2 = 1'b0;
      #(next_edge(2, CLKOS2_DIV));
    end
  end

  always begin
    realtime phase;
    wait (running);
    @(posedge CLKI);
    phase = phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) + output_delay;
    edge_late[3] = 0;
    if (phase > 0) #(phase);
    while (running) begin
      CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
      #(next_edge(3, CLKOS3_DIV));
      CLKOS3 = 1'b0;
      #(next_edge(3, CLKOS3_DIV));
    end
  end

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
