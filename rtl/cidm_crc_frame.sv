module cidm_crc_frame
  import cidm_pkg::*;
(
  input  logic [WINDOW_BITS-1:0] frame,
  output logic [31:0] crc_a,
  output logic [31:0] crc_b
);

  always_comb begin
    crc_a = '0;
    crc_b = '0;
    for (int k = 0; k < WINDOW_BITS; k++) begin
      crc_a = crc_a ^ ({32{frame[k]}} & CRC_MATRIX_A[k]);
      crc_b = crc_b ^ ({32{frame[k]}} & CRC_MATRIX_B[k]);
    end
  end

endmodule
