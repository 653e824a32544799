module learn_miter
  import cidm_pkg::*;
#(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,

  input  logic lrn_valid,
  input  logic [191:0] lrn_data,
  input  logic lrsp_ready,
  input  logic learn_block,
  input  logic [CLASSES-1:0][4:0] cfg_length,
  input  logic [CLASSES-1:0] cfg_enable,
  input  logic bank_read_valid,
  input  logic [ROW_BITS-1:0] bank_read_data,
  input  logic bank_write_done,
  input  logic lookup_done,
  input  logic lookup_hit,
  input  logic [3:0] lookup_index,
  input  logic [HANDLE_BITS-1:0] lookup_handle,
  input  logic free_found,
  input  logic [3:0] free_index
);

  localparam int OUTPUT_BITS = 1 + 1 + 32 + 1 + 1 + 3 + 8 + 1 + ROW_BITS +
                               1 + 5 + FINGERPRINT_BITS + 1 + 4 + ENTRY_BITS + 1 + 1;

  // state codes of cidm_learn
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] HASH_KEY = 4'd2;
  localparam logic [3:0] HASH_SHORT = 4'd3;
  localparam logic [3:0] READ_B = 4'd4;
  localparam logic [3:0] WAIT_READ = 4'd5;
  localparam logic [3:0] MATCH = 4'd6;
  localparam logic [3:0] DECIDE = 4'd7;
  localparam logic [3:0] STORE_WRITE = 4'd8;
  localparam logic [3:0] WAIT_WRITE = 4'd9;
  localparam logic [3:0] RESPOND = 4'd10;

  logic [OUTPUT_BITS-1:0] released_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // released learn engine
  logic released_lrn_ready;
  logic released_lrsp_valid;
  logic [31:0] released_lrsp_data;
  logic released_learn_idle;
  logic released_bank_request_valid;
  logic [2:0] released_bank_request_bank;
  logic [7:0] released_bank_request_row;
  logic released_bank_request_write;
  logic [ROW_BITS-1:0] released_bank_request_data;
  logic released_lookup_valid;
  logic [4:0] released_lookup_length;
  logic [FINGERPRINT_BITS-1:0] released_lookup_fingerprint;
  logic released_write_valid;
  logic [3:0] released_write_index;
  logic [ENTRY_BITS-1:0] released_write_entry;
  logic released_event_overflow;
  logic released_event_fail;

  cidm_learn #(.CLASSES(CLASSES)) released_learn (
    .clk                (clk),
    .rst                (rst),
    .lrn_valid          (lrn_valid),
    .lrn_ready          (released_lrn_ready),
    .lrn_data           (lrn_data),
    .lrsp_valid         (released_lrsp_valid),
    .lrsp_ready         (lrsp_ready),
    .lrsp_data          (released_lrsp_data),
    .learn_block        (learn_block),
    .learn_idle         (released_learn_idle),
    .cfg_length         (cfg_length),
    .cfg_enable         (cfg_enable),
    .bank_request_valid (released_bank_request_valid),
    .bank_request_bank  (released_bank_request_bank),
    .bank_request_row   (released_bank_request_row),
    .bank_request_write (released_bank_request_write),
    .bank_request_data  (released_bank_request_data),
    .bank_read_valid    (bank_read_valid),
    .bank_read_data     (bank_read_data),
    .bank_write_done    (bank_write_done),
    .lookup_valid       (released_lookup_valid),
    .lookup_length      (released_lookup_length),
    .lookup_fingerprint (released_lookup_fingerprint),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_index       (lookup_index),
    .lookup_handle      (lookup_handle),
    .free_found         (free_found),
    .free_index         (free_index),
    .write_valid        (released_write_valid),
    .write_index        (released_write_index),
    .write_entry        (released_write_entry),
    .event_overflow     (released_event_overflow),
    .event_fail         (released_event_fail)
  );

  assign released_outputs = {released_lrn_ready, released_lrsp_valid, released_lrsp_data, released_learn_idle,
                             released_bank_request_valid, released_bank_request_bank, released_bank_request_row,
                             released_bank_request_write, released_bank_request_data,
                             released_lookup_valid, released_lookup_length, released_lookup_fingerprint,
                             released_write_valid, released_write_index, released_write_entry,
                             released_event_overflow, released_event_fail};

  // mutated learn engine
  logic mutant_lrn_ready;
  logic mutant_lrsp_valid;
  logic [31:0] mutant_lrsp_data;
  logic mutant_learn_idle;
  logic mutant_bank_request_valid;
  logic [2:0] mutant_bank_request_bank;
  logic [7:0] mutant_bank_request_row;
  logic mutant_bank_request_write;
  logic [ROW_BITS-1:0] mutant_bank_request_data;
  logic mutant_lookup_valid;
  logic [4:0] mutant_lookup_length;
  logic [FINGERPRINT_BITS-1:0] mutant_lookup_fingerprint;
  logic mutant_write_valid;
  logic [3:0] mutant_write_index;
  logic [ENTRY_BITS-1:0] mutant_write_entry;
  logic mutant_event_overflow;
  logic mutant_event_fail;

  cidm_learn_mutant #(.CLASSES(CLASSES)) mutant_learn (
    .clk                (clk),
    .rst                (rst),
    .lrn_valid          (lrn_valid),
    .lrn_ready          (mutant_lrn_ready),
    .lrn_data           (lrn_data),
    .lrsp_valid         (mutant_lrsp_valid),
    .lrsp_ready         (lrsp_ready),
    .lrsp_data          (mutant_lrsp_data),
    .learn_block        (learn_block),
    .learn_idle         (mutant_learn_idle),
    .cfg_length         (cfg_length),
    .cfg_enable         (cfg_enable),
    .bank_request_valid (mutant_bank_request_valid),
    .bank_request_bank  (mutant_bank_request_bank),
    .bank_request_row   (mutant_bank_request_row),
    .bank_request_write (mutant_bank_request_write),
    .bank_request_data  (mutant_bank_request_data),
    .bank_read_valid    (bank_read_valid),
    .bank_read_data     (bank_read_data),
    .bank_write_done    (bank_write_done),
    .lookup_valid       (mutant_lookup_valid),
    .lookup_length      (mutant_lookup_length),
    .lookup_fingerprint (mutant_lookup_fingerprint),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_index       (lookup_index),
    .lookup_handle      (lookup_handle),
    .free_found         (free_found),
    .free_index         (free_index),
    .write_valid        (mutant_write_valid),
    .write_index        (mutant_write_index),
    .write_entry        (mutant_write_entry),
    .event_overflow     (mutant_event_overflow),
    .event_fail         (mutant_event_fail)
  );

  assign mutant_outputs = {mutant_lrn_ready, mutant_lrsp_valid, mutant_lrsp_data, mutant_learn_idle,
                           mutant_bank_request_valid, mutant_bank_request_bank, mutant_bank_request_row,
                           mutant_bank_request_write, mutant_bank_request_data,
                           mutant_lookup_valid, mutant_lookup_length, mutant_lookup_fingerprint,
                           mutant_write_valid, mutant_write_index, mutant_write_entry,
                           mutant_event_overflow, mutant_event_fail};

  // bank reads requested in the last five cycles, cleared by a reset
  logic read_request;
  logic [4:0] reads_in_flight = '0;

  assign read_request = released_bank_request_valid && !released_bank_request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_in_flight <= '0;
    end else begin
      reads_in_flight <= {reads_in_flight[3:0], read_request};
    end
  end

  // The router returns a read exactly five cycles after its request, unless a
  // reset came between, as learn_return proves on the router and the banks.
  always_comb begin
    assume (!bank_read_valid || reads_in_flight[4]);
  end

  // start from reset with the same power-up values
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (released_learn.match == mutant_learn.match);
    end
  end

  // Two reads per request, both taken before MATCH, so the match seen on the
  // way into MATCH is the one that MATCH itself would load.
  logic [3:0] reads_owed;

  assign reads_owed = 4'(released_learn.reads_seen) + 4'($countones(reads_in_flight)) + 4'(read_request);

  always_comb begin
    if (started) begin
      assert (released_outputs == mutant_outputs);
      assert (released_learn.state <= RESPOND);
      assert (released_learn.state != DECIDE || released_learn.match == mutant_learn.match);
      assert (released_learn.state != MATCH || mutant_learn.match == released_learn.entry_match);
      assert (released_learn.state == WAIT_READ || reads_in_flight == '0);
      assert (!released_bank_request_valid || released_learn.state inside
              {READ_B, WAIT_READ, WAIT_WRITE});
      assert (released_learn.state != READ_B || read_request);
      assert (released_learn.state != WAIT_WRITE || !read_request);
      assert (!(released_learn.state inside {HASH_KEY, HASH_SHORT, READ_B}) ||
              released_learn.reads_seen == '0);
      assert (released_learn.state != WAIT_READ || reads_owed <= 4'd2);
    end
  end

endmodule
