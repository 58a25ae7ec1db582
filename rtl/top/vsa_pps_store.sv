// PPS store

module vsa_pps_store
  import vsa_pkg::*;
(
  input  logic         clk_main,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [1:0]   write_entry,
  input  logic [127:0] write_data,
  input  logic         read_shift,
  input  logic [1:0]   read_entry,
  output logic [127:0] read_data
);

  logic [127:0] entry_bottom [FRAMES];

  // Each entry is a shift register. The PPS words enter at the top in stream order and the
  // frame header takes them once from the bottom, so neither side needs a word select.
  for (genvar entry = 0; entry < FRAMES; entry++) begin : g_entry
    logic         shift;
    logic         entry_clk;
    logic [127:0] words [PPS_WORDS];

    assign shift = (write_valid && write_entry == 2'(entry))
                || (read_shift && read_entry == 2'(entry));

    vsa_clock_gate u_gate (
      .clk     (clk_main),
      .en      (shift),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int index = 0; index < PPS_WORDS - 1; index++) begin
        words[index] <= words[index + 1];
      end
      words[PPS_WORDS - 1] <= write_data;
    end

    assign entry_bottom[entry] = words[0];
  end

  assign read_data = entry_bottom[read_entry];

endmodule
