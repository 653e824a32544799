module store_learn_miter
  import cidm_pkg::*;
#(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,

  input  logic search_valid,
  input  logic [2:0] search_sequence,
  input  logic [CLASSES-1:0] search_probe,
  input  logic [CLASSES-1:0][4:0] search_length,
  input  logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] search_fingerprint,

  input  logic lrn_valid,
  input  logic [191:0] lrn_data,
  input  logic lrsp_ready,
  input  logic learn_block,
  input  logic [CLASSES-1:0][4:0] cfg_length,
  input  logic [CLASSES-1:0] cfg_enable,
  input  logic bank_read_valid,
  input  logic [ROW_BITS-1:0] bank_read_data,
  input  logic bank_write_done
);

  localparam int OUTPUT_BITS = 1 + 3 + CLASSES + CLASSES * HANDLE_BITS + 5 +
                               1 + 1 + 32 + 1 + 1 + 3 + 8 + 1 + ROW_BITS + 1 + 1;

  logic [OUTPUT_BITS-1:0] released_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // released store and learn engine
  logic released_found_valid;
  logic [2:0] released_found_sequence;
  logic [CLASSES-1:0] released_found_hit;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] released_found_handle;
  logic [4:0] released_store_used;
  logic released_lookup_valid;
  logic [4:0] released_lookup_length;
  logic [FINGERPRINT_BITS-1:0] released_lookup_fingerprint;
  logic released_lookup_done;
  logic released_lookup_hit;
  logic [3:0] released_lookup_index;
  logic [HANDLE_BITS-1:0] released_lookup_handle;
  logic released_free_found;
  logic [3:0] released_free_index;
  logic released_write_valid;
  logic [3:0] released_write_index;
  logic [ENTRY_BITS-1:0] released_write_entry;
  logic released_lrn_ready;
  logic released_lrsp_valid;
  logic [31:0] released_lrsp_data;
  logic released_learn_idle;
  logic released_bank_request_valid;
  logic [2:0] released_bank_request_bank;
  logic [7:0] released_bank_request_row;
  logic released_bank_request_write;
  logic [ROW_BITS-1:0] released_bank_request_data;
  logic released_event_overflow;
  logic released_event_fail;

  cidm_store #(.CLASSES(CLASSES)) released_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (clear),
    .search_valid       (search_valid),
    .search_sequence    (search_sequence),
    .search_probe       (search_probe),
    .search_length      (search_length),
    .search_fingerprint (search_fingerprint),
    .found_valid        (released_found_valid),
    .found_sequence     (released_found_sequence),
    .found_hit          (released_found_hit),
    .found_handle       (released_found_handle),
    .lookup_valid       (released_lookup_valid),
    .lookup_length      (released_lookup_length),
    .lookup_fingerprint (released_lookup_fingerprint),
    .lookup_done        (released_lookup_done),
    .lookup_hit         (released_lookup_hit),
    .lookup_index       (released_lookup_index),
    .lookup_handle      (released_lookup_handle),
    .free_found         (released_free_found),
    .free_index         (released_free_index),
    .write_valid        (released_write_valid),
    .write_index        (released_write_index),
    .write_entry        (released_write_entry),
    .store_used         (released_store_used)
  );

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
    .lookup_done        (released_lookup_done),
    .lookup_hit         (released_lookup_hit),
    .lookup_index       (released_lookup_index),
    .lookup_handle      (released_lookup_handle),
    .free_found         (released_free_found),
    .free_index         (released_free_index),
    .write_valid        (released_write_valid),
    .write_index        (released_write_index),
    .write_entry        (released_write_entry),
    .event_overflow     (released_event_overflow),
    .event_fail         (released_event_fail)
  );

  assign released_outputs = {released_found_valid, released_found_sequence, released_found_hit,
                             released_found_handle, released_store_used,
                             released_lrn_ready, released_lrsp_valid, released_lrsp_data, released_learn_idle,
                             released_bank_request_valid, released_bank_request_bank, released_bank_request_row,
                             released_bank_request_write, released_bank_request_data,
                             released_event_overflow, released_event_fail};

  // mutated store and learn engine
  logic mutant_found_valid;
  logic [2:0] mutant_found_sequence;
  logic [CLASSES-1:0] mutant_found_hit;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] mutant_found_handle;
  logic [4:0] mutant_store_used;
  logic mutant_lookup_valid;
  logic [4:0] mutant_lookup_length;
  logic [FINGERPRINT_BITS-1:0] mutant_lookup_fingerprint;
  logic mutant_lookup_done;
  logic mutant_lookup_hit;
  logic [3:0] mutant_lookup_index;
  logic [HANDLE_BITS-1:0] mutant_lookup_handle;
  logic mutant_free_found;
  logic [3:0] mutant_free_index;
  logic mutant_write_valid;
  logic [3:0] mutant_write_index;
  logic [ENTRY_BITS-1:0] mutant_write_entry;
  logic mutant_lrn_ready;
  logic mutant_lrsp_valid;
  logic [31:0] mutant_lrsp_data;
  logic mutant_learn_idle;
  logic mutant_bank_request_valid;
  logic [2:0] mutant_bank_request_bank;
  logic [7:0] mutant_bank_request_row;
  logic mutant_bank_request_write;
  logic [ROW_BITS-1:0] mutant_bank_request_data;
  logic mutant_event_overflow;
  logic mutant_event_fail;

  cidm_store_mutant #(.CLASSES(CLASSES)) mutant_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (clear),
    .search_valid       (search_valid),
    .search_sequence    (search_sequence),
    .search_probe       (search_probe),
    .search_length      (search_length),
    .search_fingerprint (search_fingerprint),
    .found_valid        (mutant_found_valid),
    .found_sequence     (mutant_found_sequence),
    .found_hit          (mutant_found_hit),
    .found_handle       (mutant_found_handle),
    .lookup_valid       (mutant_lookup_valid),
    .lookup_length      (mutant_lookup_length),
    .lookup_fingerprint (mutant_lookup_fingerprint),
    .lookup_done        (mutant_lookup_done),
    .lookup_hit         (mutant_lookup_hit),
    .lookup_index       (mutant_lookup_index),
    .lookup_handle      (mutant_lookup_handle),
    .free_found         (mutant_free_found),
    .free_index         (mutant_free_index),
    .write_valid        (mutant_write_valid),
    .write_index        (mutant_write_index),
    .write_entry        (mutant_write_entry),
    .store_used         (mutant_store_used)
  );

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
    .lookup_done        (mutant_lookup_done),
    .lookup_hit         (mutant_lookup_hit),
    .lookup_index       (mutant_lookup_index),
    .lookup_handle      (mutant_lookup_handle),
    .free_found         (mutant_free_found),
    .free_index         (mutant_free_index),
    .write_valid        (mutant_write_valid),
    .write_index        (mutant_write_index),
    .write_entry        (mutant_write_entry),
    .event_overflow     (mutant_event_overflow),
    .event_fail         (mutant_event_fail)
  );

  assign mutant_outputs = {mutant_found_valid, mutant_found_sequence, mutant_found_hit,
                           mutant_found_handle, mutant_store_used,
                           mutant_lrn_ready, mutant_lrsp_valid, mutant_lrsp_data, mutant_learn_idle,
                           mutant_bank_request_valid, mutant_bank_request_bank, mutant_bank_request_row,
                           mutant_bank_request_write, mutant_bank_request_data,
                           mutant_event_overflow, mutant_event_fail};

  // The free index may differ only while no entry is free, which is the
  // value that mutant 29 changes.
  logic free_index_agree;

  assign free_index_agree =
    released_store.free_index == mutant_store.free_index || !released_store.free_found;

  // The learn engine reads the copied free index only when a free entry was
  // reported with it.
  logic store_free_index_agree;

  assign store_free_index_agree =
    released_learn.store_free_index == mutant_learn.store_free_index || !released_learn.store_free;

  // Every other register of the two copies is asserted equal by
  // share_registers.py, which also makes the mutated logic read the released
  // registers.

  // start from reset with the same power-up values
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (released_store.free_index == mutant_store.free_index);
      assume (released_learn.store_free_index == mutant_learn.store_free_index);
    end
  end

  // unit outputs and invariants
  always_comb begin
    if (started) begin
      assert (released_outputs == mutant_outputs);
      assert (free_index_agree);
      assert (store_free_index_agree);
    end
  end

endmodule
