// Core reset pipeline, equal in depth for the engines, the channelizer and the top's control logic.
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic distribution_reset_n,  // to the station reset registers
  output logic core_reset_n,          // channelizer and the top's core logic
  output logic core_in_reset
);

  logic port_reset_n;
  logic core_stage_n;

  // PIPELINE
  // The station register and the engine's input register stand in the same places for the
  // engines, so every core register leaves reset at the fourth edge after the port register.
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
    distribution_reset_n <= port_reset_n;
    core_stage_n <= distribution_reset_n;
    core_reset_n <= core_stage_n;
  end

  // The flag rises one cycle before the core registers are reset, so the fabric side sees it no
  // later than the reset of the core's toggles and can ignore the change that reset makes.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_stage_n;
  end

endmodule
