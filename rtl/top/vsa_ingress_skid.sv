// Ingress skid buffer

module vsa_ingress_skid (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof
);

  logic         ready_q;
  logic         take;
  logic         advance;

  logic         main_valid;
  logic [127:0] main_data;
  logic         main_sof;
  logic         main_eof;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_sof;
  logic         skid_eof;

  // Gate ready with the reset level so that no word is taken on the edge after reset asserts
  assign in_ready = ready_q & rst_n;
  assign take     = in_valid & in_ready;
  assign advance  = out_ready | ~main_valid;

  // Entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      skid_valid <= skid_valid | take;
      ready_q    <= ~(skid_valid | take);
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : in_data;
      main_sof  <= skid_valid ? skid_sof : in_sof;
      main_eof  <= skid_valid ? skid_eof : in_eof;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_sof  <= in_sof;
      skid_eof  <= in_eof;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign out_sof   = main_sof;
  assign out_eof   = main_eof;

endmodule
