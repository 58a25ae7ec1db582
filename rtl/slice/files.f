rtl/common/vsa_pkg.sv
rtl/common/vsa_clock_gate.sv
rtl/common/vsa_sram_128x64.sv
rtl/slice/vsa_chunk_aligner.sv
rtl/slice/vsa_chunk_buffer.sv
rtl/slice/vsa_desc_queue.sv
rtl/slice/vsa_decoder_model.sv
rtl/slice/vsa_chunk_reader.sv
rtl/slice/vsa_slice_regs.sv
rtl/slice/vsa_slice.sv
