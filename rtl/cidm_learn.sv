module cidm_learn
  import cidm_pkg::*;
#(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,

  input  logic lrn_valid,
  output logic lrn_ready,
  input  logic [191:0] lrn_data,
  output logic lrsp_valid,
  input  logic lrsp_ready,
  output logic [31:0] lrsp_data,

  input  logic learn_block,
  output logic learn_idle,

  input  logic [CLASSES-1:0][4:0] cfg_length,
  input  logic [CLASSES-1:0] cfg_enable,

  output logic bank_request_valid,
  output logic [2:0] bank_request_bank,
  output logic [7:0] bank_request_row,
  output logic bank_request_write,
  output logic [ROW_BITS-1:0] bank_request_data,
  input  logic bank_read_valid,
  input  logic [ROW_BITS-1:0] bank_read_data,
  input  logic bank_write_done,

  output logic lookup_valid,
  output logic [4:0] lookup_length,
  output logic [FINGERPRINT_BITS-1:0] lookup_fingerprint,
  input  logic lookup_done,
  input  logic lookup_hit,
  input  logic [3:0] lookup_index,
  input  logic [HANDLE_BITS-1:0] lookup_handle,
  input  logic free_found,
  input  logic [3:0] free_index,

  output logic write_valid,
  output logic [3:0] write_index,
  output logic [ENTRY_BITS-1:0] write_entry,

  output logic event_overflow,
  output logic event_fail
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    HASH_KEY,
    HASH_SHORT,
    READ_B,
    WAIT_READ,
    MATCH,
    DECIDE,
    STORE_WRITE,
    WAIT_WRITE,
    RESPOND
  } state_t;

  state_t state;
  logic ready;

  assign lrn_ready = ready && !learn_block && !rst;
  assign learn_idle = state == IDLE;

  // request register
  logic accept;
  logic [3:0] request_op;
  logic [4:0] request_length;
  logic [HANDLE_BITS-1:0] request_handle;
  logic [WINDOW_BITS-1:0] window;
  logic [CLASSES-1:0][4:0] class_length;
  logic [CLASSES-1:0] class_enable;

  assign accept = lrn_valid && lrn_ready;

  // class of the key, as a bank offset, and shortest enabled length
  logic key_found;
  logic [1:0] key_offset;
  logic [4:0] short_length;

  always_comb begin
    key_found = 1'b0;
    key_offset = '0;
    short_length = 5'd31;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (class_enable[c] && class_length[c] == request_length) begin
        key_found = 1'b1;
        key_offset = 2'(c);
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (class_enable[c] && class_length[c] < short_length) begin
        short_length = class_length[c];
      end
    end
  end

  logic request_good;

  assign request_good = (request_op == OP_INSERT || request_op == OP_DELETE) &&
                        request_length >= 5'd1 && request_length <= 5'd20 && key_found;

  // hash of the key, then of its prefix at the shortest length
  logic [31:0] crc_a;
  logic [31:0] crc_b;

  cidm_crc_frame u_crc (
    .frame(window),
    .crc_a(crc_a),
    .crc_b(crc_b)
  );

  logic [FINGERPRINT_BITS-1:0] fingerprint;
  logic [7:0] row_a;
  logic [7:0] row_b;
  logic [1:0] bank_a;
  logic [1:0] bank_b;

  // bucket reads and store lookup
  logic [ROW_BITS-1:0] data_a;
  logic [ROW_BITS-1:0] data_b;
  logic [1:0] reads_seen;
  logic store_seen;
  logic store_hit;
  logic [3:0] store_index;
  logic [HANDLE_BITS-1:0] store_handle;
  logic store_free;
  logic [3:0] store_free_index;

  // entry compare
  logic [ENTRY_BITS-1:0] entry_a0;
  logic [ENTRY_BITS-1:0] entry_a1;
  logic [ENTRY_BITS-1:0] entry_b0;
  logic [ENTRY_BITS-1:0] entry_b1;
  logic [3:0] entry_match;
  logic [3:0] entry_used;
  logic [3:0] match;
  logic [3:0] used;

  assign entry_a0 = data_a[ENTRY_BITS-1:0];
  assign entry_a1 = data_a[ROW_BITS-1:ENTRY_BITS];
  assign entry_b0 = data_b[ENTRY_BITS-1:0];
  assign entry_b1 = data_b[ROW_BITS-1:ENTRY_BITS];
  assign entry_used = {entry_b1[ENTRY_VALID], entry_b0[ENTRY_VALID], entry_a1[ENTRY_VALID], entry_a0[ENTRY_VALID]};

  always_comb begin
    entry_match[0] = entry_a0[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {request_length, fingerprint};
    entry_match[1] = entry_a1[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {request_length, fingerprint};
    entry_match[2] = entry_b0[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {request_length, fingerprint};
    entry_match[3] = entry_b1[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {request_length, fingerprint};
    entry_match = entry_match & entry_used;
  end

  // decision
  logic [ENTRY_BITS-1:0] new_entry;
  logic [1:0] count_a;
  logic [1:0] count_b;
  logic is_insert;
  logic [3:0] decide_status;
  logic [1:0] decide_place;
  logic [3:0] decide_slot;
  logic [HANDLE_BITS-1:0] decide_handle;
  logic decide_bank_write;
  logic decide_store_write;
  logic decide_side_b;
  logic [ROW_BITS-1:0] decide_row;
  logic [ENTRY_BITS-1:0] decide_store_entry;
  logic [3:0] decide_store_index;

  assign new_entry = make_entry(1'b1, request_length, fingerprint, request_handle);
  assign count_a = 2'(used[0]) + 2'(used[1]);
  assign count_b = 2'(used[2]) + 2'(used[3]);
  assign is_insert = request_op == OP_INSERT;

  always_comb begin
    decide_status = STATUS_NOT_FOUND;
    decide_place = PLACE_NONE;
    decide_slot = '0;
    decide_handle = '0;
    decide_bank_write = 1'b0;
    decide_store_write = 1'b0;
    decide_side_b = 1'b0;
    decide_row = data_a;
    decide_store_entry = new_entry;
    decide_store_index = store_index;

    // first match in the order A0, A1, B0, B1, store
    if (match[0] || match[1]) begin
      decide_place = PLACE_BUCKET_A;
      decide_slot = {3'b000, !match[0]};
      decide_bank_write = 1'b1;
    end else if (match[2] || match[3]) begin
      decide_place = PLACE_BUCKET_B;
      decide_slot = {3'b000, !match[2]};
      decide_bank_write = 1'b1;
      decide_side_b = 1'b1;
      decide_row = data_b;
    end else if (store_hit) begin
      decide_place = PLACE_STORE;
      decide_slot = store_index;
      decide_store_write = 1'b1;
    end

    if (decide_bank_write) begin
      if (decide_slot[0]) begin
        decide_handle = decide_row[ENTRY_BITS+ENTRY_HANDLE_HI:ENTRY_BITS+ENTRY_HANDLE_LO];
      end else begin
        decide_handle = decide_row[ENTRY_HANDLE_HI:ENTRY_HANDLE_LO];
      end
    end else if (decide_place == PLACE_STORE) begin
      decide_handle = store_handle;
    end

    if (is_insert) begin
      decide_handle = request_handle;
      if (decide_place != PLACE_NONE) begin
        decide_status = STATUS_UPDATED;
        if (decide_slot[0]) begin
          decide_row[ENTRY_BITS+ENTRY_HANDLE_HI:ENTRY_BITS+ENTRY_HANDLE_LO] = request_handle;
        end else begin
          decide_row[ENTRY_HANDLE_HI:ENTRY_HANDLE_LO] = request_handle;
        end
      end else if (count_a != 2'd2 || count_b != 2'd2) begin
        decide_status = STATUS_INSERTED;
        decide_bank_write = 1'b1;
        if (count_a <= count_b) begin
          decide_place = PLACE_BUCKET_A;
          decide_slot = {3'b000, used[0]};
        end else begin
          decide_place = PLACE_BUCKET_B;
          decide_slot = {3'b000, used[2]};
          decide_side_b = 1'b1;
          decide_row = data_b;
        end
        if (decide_slot[0]) begin
          decide_row[ROW_BITS-1:ENTRY_BITS] = new_entry;
        end else begin
          decide_row[ENTRY_BITS-1:0] = new_entry;
        end
      end else if (store_free) begin
        decide_status = STATUS_INSERTED;
        decide_place = PLACE_STORE;
        decide_slot = store_free_index;
        decide_store_write = 1'b1;
        decide_store_index = store_free_index;
      end else begin
        decide_status = STATUS_FULL;
      end
    end else if (decide_place != PLACE_NONE) begin
      decide_status = STATUS_DELETED;
      decide_store_entry[ENTRY_VALID] = 1'b0;
      if (decide_slot[0]) begin
        decide_row[ROW_BITS-1] = 1'b0;
      end else begin
        decide_row[ENTRY_VALID] = 1'b0;
      end
    end
  end

  // response fields
  logic [3:0] response_status;
  logic [1:0] response_place;
  logic [3:0] response_slot;
  logic [HANDLE_BITS-1:0] response_handle;

  assign lrsp_data = {response_status, response_place, response_slot, 4'b0000, response_handle};

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ready <= 1'b1;
      lrsp_valid <= 1'b0;
      bank_request_valid <= 1'b0;
      lookup_valid <= 1'b0;
      write_valid <= 1'b0;
      event_overflow <= 1'b0;
      event_fail <= 1'b0;
    end else begin
      lookup_valid <= 1'b0;
      write_valid <= 1'b0;
      event_overflow <= 1'b0;
      event_fail <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            ready <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (request_good) begin
            state <= HASH_KEY;
          end else begin
            lrsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        HASH_KEY: begin
          lookup_valid <= 1'b1;
          state <= HASH_SHORT;
        end

        HASH_SHORT: begin
          bank_request_valid <= 1'b1;
          state <= READ_B;
        end

        READ_B: begin
          state <= WAIT_READ;
        end

        WAIT_READ: begin
          bank_request_valid <= 1'b0;
          if (reads_seen == 2'd2 && store_seen) begin
            state <= MATCH;
          end
        end

        MATCH: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (decide_bank_write) begin
            bank_request_valid <= 1'b1;
            state <= WAIT_WRITE;
          end else if (decide_store_write) begin
            write_valid <= 1'b1;
            state <= STORE_WRITE;
          end else begin
            lrsp_valid <= 1'b1;
            state <= RESPOND;
          end
          event_overflow <= is_insert && decide_status == STATUS_INSERTED && decide_place == PLACE_STORE;
          event_fail <= decide_status == STATUS_FULL;
        end

        STORE_WRITE: begin
          lrsp_valid <= 1'b1;
          state <= RESPOND;
        end

        WAIT_WRITE: begin
          bank_request_valid <= 1'b0;
          if (bank_write_done) begin
            lrsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (lrsp_ready) begin
            lrsp_valid <= 1'b0;
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (lrn_valid) begin
          request_op <= lrn_data[REQUEST_OP_HI:REQUEST_OP_LO];
          request_length <= lrn_data[REQUEST_LENGTH_HI:REQUEST_LENGTH_LO];
          request_handle <= lrn_data[HANDLE_BITS-1:0];
          window <= lrn_data[191:32];
          class_length <= cfg_length;
          class_enable <= cfg_enable;
        end
      end

      CHECK: begin
        window <= window & key_mask(request_length);
        response_status <= STATUS_BAD_REQUEST;
        response_place <= PLACE_NONE;
        response_slot <= '0;
        response_handle <= '0;
      end

      HASH_KEY: begin
        fingerprint <= {crc_a[31:12], crc_b[31:12]};
        row_a <= crc_a[7:0];
        row_b <= crc_b[7:0];
        window <= window & key_mask(short_length);
      end

      HASH_SHORT: begin
        bank_request_bank <= {1'b0, crc_a[9:8] + key_offset};
        bank_request_row <= row_a;
        bank_request_write <= 1'b0;
        bank_a <= crc_a[9:8] + key_offset;
        bank_b <= crc_b[9:8] + key_offset;
      end

      READ_B: begin
        bank_request_bank <= {1'b1, bank_b};
        bank_request_row <= row_b;
      end

      MATCH: begin
        match <= entry_match;
        used <= entry_used;
      end

      DECIDE: begin
        response_status <= decide_status;
        response_place <= decide_place;
        response_slot <= decide_slot;
        response_handle <= decide_handle;
        bank_request_bank <= decide_side_b ? {1'b1, bank_b} : {1'b0, bank_a};
        bank_request_row <= decide_side_b ? row_b : row_a;
        bank_request_write <= 1'b1;
        bank_request_data <= decide_row;
        write_index <= decide_store_index;
        write_entry <= decide_store_entry;
      end

      default: begin
      end
    endcase
  end

  // read data and lookup result, in whatever cycles they arrive
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      reads_seen <= '0;
      store_seen <= 1'b0;
    end else begin
      if (bank_read_valid) begin
        reads_seen <= reads_seen + 2'd1;
      end
      if (lookup_done) begin
        store_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_valid) begin
      if (reads_seen == 2'd0) begin
        data_a <= bank_read_data;
      end else begin
        data_b <= bank_read_data;
      end
    end
    if (lookup_done) begin
      store_hit <= lookup_hit;
      store_index <= lookup_index;
      store_handle <= lookup_handle;
      store_free <= free_found;
      store_free_index <= free_index;
    end
  end

  assign lookup_length = request_length;
  assign lookup_fingerprint = fingerprint;

endmodule
