// Reference and core clocks from PLL A, and the power-on reset.
module clock_reset (
  input  logic clk_osc,        // 25 MHz board oscillator
  input  logic rst_n,          // board reset

  output logic clk_ref,        // 125 MHz
  output logic clk_ref_90,     // 125 MHz, 2 ns later
  output logic clk_core,       // 78.125 MHz
  output logic pll_locked,

  output logic rst_ref,
  output logic rst_core,
  output logic phy_reset       // held for 2^20 core cycles after power-on
);

  // PLL A
  // VCO 625 MHz = 25 MHz x 5 (feedback) x 5 (CLKOP divider). A phase step
  // is one eighth of a VCO period, so 2 ns is one VCO period and two steps
  // on top of the zero-phase setting, which is the divider minus one.
  logic pll_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "78.125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOS_DIV     (5),
    .CLKOS2_DIV    (8),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (2),
    .CLKOS2_CPHASE (7),
    .CLKOS2_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_a (
    .CLKI(clk_osc), .CLKFB(clk_ref), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clk_ref), .CLKOS(clk_ref_90), .CLKOS2(clk_core), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign pll_locked = pll_lock;

  // DOMAIN RESETS
  logic system_reset;
  assign system_reset = ~rst_n | ~pll_lock;

  reset_sync ref_reset  (.clk(clk_ref),  .rst_in(system_reset), .rst_out(rst_ref));
  reset_sync core_reset (.clk(clk_core), .rst_in(system_reset), .rst_out(rst_core));

  // PHY RESET
  logic [20:0] phy_count;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)              phy_count <= '0;
    else if (!phy_count[20])   phy_count <= phy_count + 1'b1;

  assign phy_reset = ~phy_count[20];

endmodule
