// CREDIT_INIT offer

module vsa_credit_offer (
  input  logic        clk_main,
  input  logic        rst_n,
  input  logic [15:0] credit_init,
  input  logic        init_ack,
  output logic [15:0] init_offer,
  output logic        init_req
);

  localparam logic [15:0] CREDIT_RESET  = 16'd32;
  localparam logic [3:0]  SETTLE_CYCLES = 4'd15;

  logic       ack_main;
  logic [3:0] settle;

  vsa_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_main),
    .d   (init_ack),
    .q   (ack_main)
  );

  // Offer a new value only while no request is open
  // The sink side takes the offered value after the request's synchronizer,
  // so the value must not move while a request may still be taken. A main
  // reset therefore clears the request at once but sets the offered value to
  // the reset value only after 16 cycles, once the sink side has seen the
  // reset and takes nothing more.
  always_ff @(posedge clk_main) begin
    if (!rst_n) begin
      init_req <= 1'b0;
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 4'd1;
      end else begin
        init_offer <= CREDIT_RESET;
      end
    end else begin
      settle <= 4'd0;
      if (init_req == ack_main && init_offer != credit_init) begin
        init_offer <= credit_init;
        init_req   <= !init_req;
      end
    end
  end

endmodule
