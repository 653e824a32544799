module cidm_router #(
  parameter int CLASSES = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        header_valid,
  input  logic [CLASSES-1:0]          header_probe,
  input  logic [CLASSES-1:0][4:0]     header_length,
  input  logic [CLASSES-1:0][7:0]     header_row_a,
  input  logic [CLASSES-1:0][7:0]     header_row_b,
  input  logic [CLASSES-1:0][1:0]     header_bank_a,
  input  logic [CLASSES-1:0][1:0]     header_bank_b,
  input  logic [CLASSES-1:0][39:0]    header_fingerprint,

  output logic                        search_valid,
  output logic [2:0]                  search_sequence,
  output logic [CLASSES-1:0]          search_probe,
  output logic [CLASSES-1:0][4:0]     search_length,
  output logic [CLASSES-1:0][39:0]    search_fingerprint,

  input  logic                        learn_request_valid,
  input  logic [2:0]                  learn_request_bank,
  input  logic [7:0]                  learn_request_row,
  input  logic                        learn_request_write,
  input  logic [127:0]                learn_request_data,
  output logic                        learn_read_valid,
  output logic [127:0]                learn_read_data,
  output logic                        learn_write_done,

  output logic [7:0]                  request_valid,
  output logic [7:0]                  request_learn,
  output logic [7:0]                  request_write,
  output logic [7:0][7:0]             request_row,
  output logic [7:0][39:0]            request_fingerprint,
  output logic [7:0][4:0]             request_length,
  output logic [7:0][2:0]             request_sequence,
  output logic [7:0][2:0]             request_class,
  output logic [127:0]                write_data,

  input  logic [7:0]                  bank_read_valid,
  input  logic [7:0][127:0]           bank_read_data,
  input  logic [7:0]                  bank_write_done,

  output logic [3:0]                  released,
  output logic                        event_conflict
);

  localparam int SLOTS = 3;
  localparam int HEADERS = SLOTS + 1;
  localparam int INCOMING = SLOTS;

  // arrival order numbering
  logic [2:0] arrival_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_sequence <= '0;
    end else if (header_valid) begin
      arrival_sequence <= arrival_sequence + 3'd1;
    end
  end

  assign search_valid = header_valid;
  assign search_sequence = arrival_sequence;
  assign search_probe = header_probe;
  assign search_length = header_length;
  assign search_fingerprint = header_fingerprint;

  // slot state
  logic [SLOTS-1:0][CLASSES-1:0]       slot_pending_a;
  logic [SLOTS-1:0][CLASSES-1:0]       slot_pending_b;
  logic [SLOTS-1:0][2:0]               slot_sequence;
  logic [SLOTS-1:0][CLASSES-1:0][4:0]  slot_length;
  logic [SLOTS-1:0][CLASSES-1:0][7:0]  slot_row_a;
  logic [SLOTS-1:0][CLASSES-1:0][7:0]  slot_row_b;
  logic [SLOTS-1:0][CLASSES-1:0][1:0]  slot_bank_a;
  logic [SLOTS-1:0][CLASSES-1:0][1:0]  slot_bank_b;
  logic [SLOTS-1:0][CLASSES-1:0][39:0] slot_fingerprint;
  logic [SLOTS-1:0][SLOTS-1:0]         slot_older;
  logic [SLOTS-1:0]                    slot_valid;

  // slots and the arriving header side by side
  logic [HEADERS-1:0][CLASSES-1:0]       pending_a;
  logic [HEADERS-1:0][CLASSES-1:0]       pending_b;
  logic [HEADERS-1:0][2:0]               sequence_of;
  logic [HEADERS-1:0][CLASSES-1:0][4:0]  length_of;
  logic [HEADERS-1:0][CLASSES-1:0][7:0]  row_a_of;
  logic [HEADERS-1:0][CLASSES-1:0][7:0]  row_b_of;
  logic [HEADERS-1:0][CLASSES-1:0][1:0]  bank_a_of;
  logic [HEADERS-1:0][CLASSES-1:0][1:0]  bank_b_of;
  logic [HEADERS-1:0][CLASSES-1:0][39:0] fingerprint_of;
  logic [HEADERS-1:0][HEADERS-1:0]       older;

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      pending_a[h] = slot_pending_a[h];
      pending_b[h] = slot_pending_b[h];
      sequence_of[h] = slot_sequence[h];
      length_of[h] = slot_length[h];
      row_a_of[h] = slot_row_a[h];
      row_b_of[h] = slot_row_b[h];
      bank_a_of[h] = slot_bank_a[h];
      bank_b_of[h] = slot_bank_b[h];
      fingerprint_of[h] = slot_fingerprint[h];
    end
    pending_a[INCOMING] = header_valid ? header_probe : '0;
    pending_b[INCOMING] = header_valid ? header_probe : '0;
    sequence_of[INCOMING] = arrival_sequence;
    length_of[INCOMING] = header_length;
    row_a_of[INCOMING] = header_row_a;
    row_b_of[INCOMING] = header_row_b;
    bank_a_of[INCOMING] = header_bank_a;
    bank_b_of[INCOMING] = header_bank_b;
    fingerprint_of[INCOMING] = header_fingerprint;

    // every slot is older than the arriving header
    older = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        older[i][j] = slot_older[i][j];
      end
      older[i][INCOMING] = 1'b1;
    end
  end

  // bank requests
  logic [HEADERS-1:0][CLASSES-1:0][7:0] wants;
  logic [HEADERS-1:0][7:0]              header_wants;
  logic [7:0]                           learn_takes;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      learn_takes[b] = learn_request_valid && (learn_request_bank == 3'(b));
    end
    for (int h = 0; h < HEADERS; h++) begin
      header_wants[h] = '0;
      for (int c = 0; c < CLASSES; c++) begin
        for (int b = 0; b < 4; b++) begin
          wants[h][c][b] = pending_a[h][c] && (bank_a_of[h][c] == 2'(b));
          wants[h][c][b+4] = pending_b[h][c] && (bank_b_of[h][c] == 2'(b));
        end
        header_wants[h] = header_wants[h] | wants[h][c];
      end
    end
  end

  // grant: learn first, then the oldest header, then the lowest class
  logic [HEADERS-1:0][7:0]              header_blocked;
  logic [HEADERS-1:0][CLASSES-1:0][7:0] grant;
  logic [HEADERS-1:0][CLASSES-1:0]      grant_a;
  logic [HEADERS-1:0][CLASSES-1:0]      grant_b;
  logic [7:0]                           taken;

  always_comb begin
    for (int h = 0; h < HEADERS; h++) begin
      header_blocked[h] = learn_takes;
      for (int o = 0; o < HEADERS; o++) begin
        if (older[o][h]) begin
          header_blocked[h] = header_blocked[h] | header_wants[o];
        end
      end
    end
    for (int h = 0; h < HEADERS; h++) begin
      taken = header_blocked[h];
      for (int c = 0; c < CLASSES; c++) begin
        grant[h][c] = wants[h][c] & ~taken;
        taken = taken | wants[h][c];
        grant_a[h][c] = |grant[h][c][3:0];
        grant_b[h][c] = |grant[h][c][7:4];
      end
    end
  end

  // what stays behind
  logic [HEADERS-1:0][CLASSES-1:0] left_a;
  logic [HEADERS-1:0][CLASSES-1:0] left_b;
  logic [HEADERS-1:0]              header_done;
  logic                            conflict;

  always_comb begin
    conflict = 1'b0;
    for (int h = 0; h < HEADERS; h++) begin
      left_a[h] = pending_a[h] & ~grant_a[h];
      left_b[h] = pending_b[h] & ~grant_b[h];
      conflict = conflict | (|left_a[h]) | (|left_b[h]);
    end
    for (int h = 0; h < SLOTS; h++) begin
      header_done[h] = slot_valid[h] && (left_a[h] == '0) && (left_b[h] == '0);
    end
    header_done[INCOMING] = header_valid && (left_a[INCOMING] == '0) && (left_b[INCOMING] == '0);
  end

  // the arriving header parks in the lowest free slot
  logic [SLOTS-1:0] load;
  logic             parked;

  always_comb begin
    parked = header_valid && !header_done[INCOMING];
    load = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        load = '0;
        load[k] = parked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending_a <= '0;
      slot_pending_b <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (load[k]) begin
          slot_pending_a[k] <= left_a[INCOMING];
          slot_pending_b[k] <= left_b[INCOMING];
        end else begin
          slot_pending_a[k] <= left_a[k];
          slot_pending_b[k] <= left_b[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid[k] = (slot_pending_a[k] != '0) || (slot_pending_b[k] != '0);
    end
  end

  // age order among the slots
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (load[k]) begin
        for (int j = 0; j < SLOTS; j++) begin
          slot_older[j][k] <= (j != k);
          slot_older[k][j] <= 1'b0;
        end
      end
    end
  end

  // slot contents, written only when a header parks
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;

    cidm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [2:0]               sequence_q;
    logic [CLASSES-1:0][4:0]  length_q;
    logic [CLASSES-1:0][7:0]  row_a_q;
    logic [CLASSES-1:0][7:0]  row_b_q;
    logic [CLASSES-1:0][1:0]  bank_a_q;
    logic [CLASSES-1:0][1:0]  bank_b_q;
    logic [CLASSES-1:0][39:0] fingerprint_q;

    always_ff @(posedge slot_clk) begin
      sequence_q <= arrival_sequence;
      length_q <= header_length;
      row_a_q <= header_row_a;
      row_b_q <= header_row_b;
      bank_a_q <= header_bank_a;
      bank_b_q <= header_bank_b;
      fingerprint_q <= header_fingerprint;
    end

    assign slot_sequence[k] = sequence_q;
    assign slot_length[k] = length_q;
    assign slot_row_a[k] = row_a_q;
    assign slot_row_b[k] = row_b_q;
    assign slot_bank_a[k] = bank_a_q;
    assign slot_bank_b[k] = bank_b_q;
    assign slot_fingerprint[k] = fingerprint_q;
  end

  // bank request selection
  logic [7:0]       next_valid;
  logic [7:0][7:0]  next_row;
  logic [7:0][39:0] next_fingerprint;
  logic [7:0][4:0]  next_length;
  logic [7:0][2:0]  next_sequence;
  logic [7:0][2:0]  next_class;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      next_valid[b] = learn_takes[b];
      next_row[b] = learn_takes[b] ? learn_request_row : 8'd0;
      next_fingerprint[b] = '0;
      next_length[b] = '0;
      next_sequence[b] = '0;
      next_class[b] = '0;
      for (int h = 0; h < HEADERS; h++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (grant[h][c][b]) begin
            next_valid[b] = 1'b1;
            next_row[b] = next_row[b] | ((b < 4) ? row_a_of[h][c] : row_b_of[h][c]);
            next_fingerprint[b] = next_fingerprint[b] | fingerprint_of[h][c];
            next_length[b] = next_length[b] | length_of[h][c];
            next_sequence[b] = next_sequence[b] | sequence_of[h];
            next_class[b] = next_class[b] | 3'(c);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_learn <= '0;
      request_write <= '0;
    end else begin
      request_valid <= next_valid;
      request_learn <= learn_takes;
      request_write <= learn_takes & {8{learn_request_write}};
    end
  end

  always_ff @(posedge clk) begin
    request_row <= next_row;
    request_fingerprint <= next_fingerprint;
    request_length <= next_length;
    request_sequence <= next_sequence;
    request_class <= next_class;
  end

  // Learn write data is shared by the banks and is zero in every other
  // cycle, so the clear's writes need no data of their own.
  logic         data_stage_valid;
  logic [127:0] data_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_stage_valid <= 1'b0;
    end else begin
      data_stage_valid <= learn_request_valid && learn_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (learn_request_valid && learn_request_write) begin
      data_stage <= learn_request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (data_stage_valid) begin
      write_data <= data_stage;
    end else begin
      write_data <= '0;
    end
  end

  // learn returns
  logic [127:0] read_merge;

  always_comb begin
    read_merge = '0;
    for (int b = 0; b < 8; b++) begin
      read_merge = read_merge | (bank_read_data[b] & {128{bank_read_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      learn_read_valid <= 1'b0;
    end else begin
      learn_read_valid <= |bank_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    learn_read_data <= read_merge;
  end

  assign learn_write_done = |bank_write_done;

  // events and credit return, one bit for every header that left
  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
      event_conflict <= 1'b0;
    end else begin
      released <= header_done;
      event_conflict <= conflict;
    end
  end

endmodule
