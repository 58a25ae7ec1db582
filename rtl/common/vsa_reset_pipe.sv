// Reset distribution stage

module vsa_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_pipe_n
);

  logic [1:0] stage;

  // Assert with the port at once, release two edges after the upstream reset
  // Synthesis would merge the equal copies of this pipe into one pair of
  // registers for the whole die, so the registers are kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], release_n};
    end
  end

  // Follow the port in test mode so that shift sees no asynchronous reset
  assign rst_pipe_n = test_mode ? rst_n : stage[1];

endmodule
