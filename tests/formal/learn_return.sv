module learn_return #(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic header_valid,
  input  logic [CLASSES-1:0] header_probe,
  input  logic [CLASSES-1:0][4:0] header_length,
  input  logic [CLASSES-1:0][7:0] header_row_a,
  input  logic [CLASSES-1:0][7:0] header_row_b,
  input  logic [CLASSES-1:0][1:0] header_bank_a,
  input  logic [CLASSES-1:0][1:0] header_bank_b,
  input  logic [CLASSES-1:0][39:0] header_fingerprint,

  input  logic learn_request_valid,
  input  logic [2:0] learn_request_bank,
  input  logic [7:0] learn_request_row,
  input  logic learn_request_write,
  input  logic [127:0] learn_request_data,

  input  logic clear_write,
  input  logic [7:0] clear_row
);

  // router and banks as wired in cid_matcher
  logic learn_read_valid;
  logic [127:0] learn_read_data;
  logic learn_write_done;
  logic [7:0] request_valid;
  logic [7:0] request_learn;
  logic [7:0] request_write;
  logic [7:0][7:0] request_row;
  logic [7:0][39:0] request_fingerprint;
  logic [7:0][4:0] request_length;
  logic [7:0][2:0] request_sequence;
  logic [7:0][2:0] request_class;
  logic [127:0] write_data;
  logic [7:0] bank_read_valid;
  logic [7:0][127:0] bank_read_data;
  logic [7:0] write_done;

  cidm_router #(.CLASSES(CLASSES)) u_router (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .header_valid        (header_valid),
    .header_probe        (header_probe),
    .header_length       (header_length),
    .header_row_a        (header_row_a),
    .header_row_b        (header_row_b),
    .header_bank_a       (header_bank_a),
    .header_bank_b       (header_bank_b),
    .header_fingerprint  (header_fingerprint),
    .search_valid        (),
    .search_sequence     (),
    .search_probe        (),
    .search_length       (),
    .search_fingerprint  (),
    .learn_request_valid (learn_request_valid),
    .learn_request_bank  (learn_request_bank),
    .learn_request_row   (learn_request_row),
    .learn_request_write (learn_request_write),
    .learn_request_data  (learn_request_data),
    .learn_read_valid    (learn_read_valid),
    .learn_read_data     (learn_read_data),
    .learn_write_done    (learn_write_done),
    .request_valid       (request_valid),
    .request_learn       (request_learn),
    .request_write       (request_write),
    .request_row         (request_row),
    .request_fingerprint (request_fingerprint),
    .request_length      (request_length),
    .request_sequence    (request_sequence),
    .request_class       (request_class),
    .write_data          (write_data),
    .bank_read_valid     (bank_read_valid),
    .bank_read_data      (bank_read_data),
    .bank_write_done     (write_done),
    .released            (),
    .event_conflict      ()
  );

  for (genvar b = 0; b < 8; b++) begin : u_bank
    cidm_bank u_controller (
      .clk                 (clk),
      .rst                 (rst),
      .request_valid       (request_valid[b]),
      .request_learn       (request_learn[b]),
      .request_write       (request_write[b]),
      .request_row         (request_row[b]),
      .request_fingerprint (request_fingerprint[b]),
      .request_length      (request_length[b]),
      .request_sequence    (request_sequence[b]),
      .request_class       (request_class[b]),
      .write_data          (write_data),
      .clear_write         (clear_write),
      .clear_row           (clear_row),
      .result_valid        (),
      .result_sequence     (),
      .result_class        (),
      .result_hit          (),
      .result_handle       (),
      .learn_read_valid    (bank_read_valid[b]),
      .learn_read_data     (bank_read_data[b]),
      .write_done          (write_done[b])
    );
  end

  // bank reads requested in the last five cycles, cleared by a reset
  logic read_request;
  logic [4:0] reads_in_flight = '0;

  assign read_request = learn_request_valid && !learn_request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_in_flight <= '0;
    end else begin
      reads_in_flight <= {reads_in_flight[3:0], read_request};
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // a read at every stage of the return path
  logic [7:0] access_read;
  logic [7:0] compare_read;

  for (genvar b = 0; b < 8; b++) begin : g_stage
    assign access_read[b] = u_bank[b].u_controller.access_learn_read;
    assign compare_read[b] = u_bank[b].u_controller.compare_learn_read;
  end

  always_comb begin
    if (started) begin
      assert (!learn_read_valid || reads_in_flight[4]);
      assert (bank_read_valid == '0 || reads_in_flight[3]);
      assert (compare_read == '0 || reads_in_flight[2]);
      assert (access_read == '0 || reads_in_flight[1]);
      assert ((request_learn & ~request_write) == '0 || reads_in_flight[0]);
    end
  end

endmodule
