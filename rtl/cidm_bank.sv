module cidm_bank (
  input  logic         clk,
  input  logic         rst,

  input  logic         request_valid,
  input  logic         request_learn,
  input  logic         request_write,
  input  logic [7:0]   request_row,
  input  logic [39:0]  request_fingerprint,
  input  logic [4:0]   request_length,
  input  logic [2:0]   request_sequence,
  input  logic [2:0]   request_class,
  input  logic [127:0] write_data,

  input  logic         clear_write,
  input  logic [7:0]   clear_row,

  output logic         result_valid,
  output logic [2:0]   result_sequence,
  output logic [2:0]   result_class,
  output logic         result_hit,
  output logic [17:0]  result_handle,

  output logic         learn_read_valid,
  output logic [127:0] learn_read_data,
  output logic         write_done
);

  // access register beside the macro
  logic         access_valid;
  logic         access_write;
  logic         access_probe;
  logic         access_learn_read;
  logic         access_learn_write;
  logic [7:0]   access_row;
  logic [39:0]  access_fingerprint;
  logic [4:0]   access_length;
  logic [2:0]   access_sequence;
  logic [2:0]   access_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_probe <= 1'b0;
      access_learn_read <= 1'b0;
      access_learn_write <= 1'b0;
    end else begin
      access_valid <= request_valid || clear_write;
      access_write <= request_write || clear_write;
      access_probe <= request_valid && !request_learn && !clear_write;
      access_learn_read <= request_valid && request_learn && !request_write && !clear_write;
      access_learn_write <= request_valid && request_learn && request_write && !clear_write;
    end
  end

  always_ff @(posedge clk) begin
    access_row <= clear_write ? clear_row : request_row;
    access_fingerprint <= request_fingerprint;
    access_length <= request_length;
    access_sequence <= request_sequence;
    access_class <= request_class;
  end

  // macro
  logic [127:0] read_data;

  cidm_sram u_sram (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_row),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // probe held while the macro reads
  logic        compare_valid;
  logic        compare_learn_read;
  logic [39:0] compare_fingerprint;
  logic [4:0]  compare_length;
  logic [2:0]  compare_sequence;
  logic [2:0]  compare_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_learn_read <= 1'b0;
      write_done <= 1'b0;
    end else begin
      compare_valid <= access_probe;
      compare_learn_read <= access_learn_read;
      write_done <= access_learn_write;
    end
  end

  always_ff @(posedge clk) begin
    compare_fingerprint <= access_fingerprint;
    compare_length <= access_length;
    compare_sequence <= access_sequence;
    compare_class <= access_class;
  end

  // two-entry compare
  logic [1:0]       match;
  logic [1:0][17:0] handle;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      match[e] = read_data[64*e+63] && (read_data[64*e+62 -: 5] == compare_length) && (read_data[64*e+57 -: 40] == compare_fingerprint);
      handle[e] = read_data[64*e+17 -: 18];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_sequence <= compare_sequence;
    result_class <= compare_class;
    result_hit <= |match;
    result_handle <= match[0] ? handle[0] : handle[1];
  end

  // raw row for the learn engine
  always_ff @(posedge clk) begin
    if (rst) begin
      learn_read_valid <= 1'b0;
    end else begin
      learn_read_valid <= compare_learn_read;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_learn_read) begin
      learn_read_data <= read_data;
    end
  end

endmodule
