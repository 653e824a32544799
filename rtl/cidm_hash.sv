module cidm_hash
  import cidm_pkg::*;
#(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [WINDOW_BITS-1:0] in_window,
  input  logic [CLASSES-1:0] in_mask,
  input  logic [CLASSES-1:0][4:0] in_length,
  input  logic [CLASSES-1:0] in_enable,

  output logic out_valid,
  output logic [CLASSES-1:0] out_probe,
  output logic [CLASSES-1:0][4:0] out_length,
  output logic [CLASSES-1:0][7:0] out_row_a,
  output logic [CLASSES-1:0][7:0] out_row_b,
  output logic [CLASSES-1:0][1:0] out_bank_a,
  output logic [CLASSES-1:0][1:0] out_bank_b,
  output logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] out_fingerprint
);

  // per-byte contributions
  logic [WINDOW_BYTES-1:0][31:0] part_a;
  logic [WINDOW_BYTES-1:0][31:0] part_b;

  always_comb begin
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      part_a[i] = '0;
      part_b[i] = '0;
      for (int b = 0; b < 8; b++) begin
        part_a[i] = part_a[i] ^ ({32{in_window[WINDOW_BITS-1-8*i-b]}} & CRC_MATRIX_A[WINDOW_BITS-1-8*i-b]);
        part_b[i] = part_b[i] ^ ({32{in_window[WINDOW_BITS-1-8*i-b]}} & CRC_MATRIX_B[WINDOW_BITS-1-8*i-b]);
      end
    end
  end

  // Prefix XOR over the bytes in a log-depth (Sklansky) tree, so that
  // prefix[i] is the CRC of the key of length i+1. A serial chain would put
  // 19 XOR levels in this stage.
  logic [WINDOW_BYTES-1:0][31:0] prefix_a;
  logic [WINDOW_BYTES-1:0][31:0] prefix_b;

  always_comb begin
    prefix_a = part_a;
    prefix_b = part_b;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < WINDOW_BYTES; i++) begin
        if (((i >> level) & 1) != 0) begin
          prefix_a[i] = prefix_a[i] ^ prefix_a[((i >> level) << level) - 1];
          prefix_b[i] = prefix_b[i] ^ prefix_b[((i >> level) << level) - 1];
        end
      end
    end
  end

  // class selection
  logic [CLASSES-1:0][31:0] crc_a;
  logic [CLASSES-1:0][31:0] crc_b;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      crc_a[c] = '0;
      crc_b[c] = '0;
      for (int i = 0; i < WINDOW_BYTES; i++) begin
        if (in_length[c] == 5'(i + 1)) begin
          crc_a[c] = crc_a[c] | prefix_a[i];
          crc_b[c] = crc_b[c] | prefix_b[i];
        end
      end
    end
  end

  // shortest enabled class, lower class on a tie
  logic [CLASSES-1:0] shortest;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      shortest[c] = in_enable[c];
      for (int d = 0; d < CLASSES; d++) begin
        if (d < c) begin
          if (in_enable[d] && in_length[d] <= in_length[c]) begin
            shortest[c] = 1'b0;
          end
        end
        if (d > c) begin
          if (in_enable[d] && in_length[d] < in_length[c]) begin
            shortest[c] = 1'b0;
          end
        end
      end
    end
  end

  // stage 1
  logic stage_valid;
  logic [CLASSES-1:0] stage_probe;
  logic [CLASSES-1:0] stage_shortest;
  logic [CLASSES-1:0][4:0] stage_length;
  logic [CLASSES-1:0][19:0] stage_high_a;
  logic [CLASSES-1:0][19:0] stage_high_b;
  logic [CLASSES-1:0][9:0] stage_low_a;
  logic [CLASSES-1:0][9:0] stage_low_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_probe <= in_mask & in_enable;
    stage_shortest <= shortest;
    stage_length <= in_length;
    for (int c = 0; c < CLASSES; c++) begin
      stage_high_a[c] <= crc_a[c][31:12];
      stage_high_b[c] <= crc_b[c][31:12];
      stage_low_a[c] <= crc_a[c][9:0];
      stage_low_b[c] <= crc_b[c][9:0];
    end
  end

  // bank offsets
  logic [1:0] offset_a;
  logic [1:0] offset_b;

  always_comb begin
    offset_a = '0;
    offset_b = '0;
    for (int c = 0; c < CLASSES; c++) begin
      offset_a = offset_a | ({2{stage_shortest[c]}} & stage_low_a[c][9:8]);
      offset_b = offset_b | ({2{stage_shortest[c]}} & stage_low_b[c][9:8]);
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_probe <= stage_probe;
    out_length <= stage_length;
    for (int c = 0; c < CLASSES; c++) begin
      out_row_a[c] <= stage_low_a[c][7:0];
      out_row_b[c] <= stage_low_b[c][7:0];
      out_bank_a[c] <= offset_a + 2'(c);
      out_bank_b[c] <= offset_b + 2'(c);
      out_fingerprint[c] <= {stage_high_a[c], stage_high_b[c]};
    end
  end

endmodule
