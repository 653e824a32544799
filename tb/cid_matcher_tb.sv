`timescale 1ns/1ps

module cid_matcher_tb;

  localparam int CLASSES = 5;
  localparam int STORE_SIZE = 16;
  localparam int RING = 1024;
  localparam int MAX_CANDIDATES = 16;
  localparam int LATENCY_LIMIT = 11;
  localparam real CLOCK_MHZ = 1125.0;
  localparam real REQUIRED_MPPS = (CLASSES == 5) ? 450.0 : 562.5;
  // the learn engine back to back takes about 1.9% of bank cycles
  localparam real LEARN_SHARE_FLOOR = 1.5;
  // lowest first FULL of the capacity model at five classes
  localparam int FILL_FLOOR = 1978;
  localparam int LEARN_LIMIT = 24;
  localparam int CLEAR_ROWS = 256;
  localparam int FABRIC_SETTLE = 7;
  localparam int CORE_WAITS = 4;
  localparam logic [15:0] ALL_CLASSES = 16'((1 << CLASSES) - 1);

  localparam logic [31:0] POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B = 32'h1EDC_6F41;

  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;

  localparam logic [3:0] ST_INSERTED = 4'd0;
  localparam logic [3:0] ST_UPDATED = 4'd1;
  localparam logic [3:0] ST_DELETED = 4'd2;
  localparam logic [3:0] ST_NOT_FOUND = 4'd3;
  localparam logic [3:0] ST_FULL = 4'd4;
  localparam logic [3:0] ST_BAD_REQUEST = 4'd5;

  localparam logic [1:0] PLACE_A = 2'd0;
  localparam logic [1:0] PLACE_B = 2'd1;
  localparam logic [1:0] PLACE_STORE = 2'd2;
  localparam logic [1:0] PLACE_NONE = 2'd3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_CLASS = 12'h010;
  localparam logic [11:0] REG_HIT = 12'h040;
  localparam logic [11:0] REG_MISS = 12'h044;
  localparam logic [11:0] REG_CONFLICT = 12'h048;
  localparam logic [11:0] REG_OVERFLOW = 12'h04C;
  localparam logic [11:0] REG_FAIL = 12'h050;
  localparam logic [11:0] REG_STORE_USED = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h4349_4401;

  localparam int COUNT_HIT = 0;
  localparam int COUNT_MISS = 1;
  localparam int COUNT_CONFLICT = 2;
  localparam int COUNT_OVERFLOW = 3;
  localparam int COUNT_FAIL = 4;
  localparam int COUNT_STORE = 5;

  typedef struct packed {
    logic [CLASSES-1:0]      enable;
    logic [CLASSES-1:0][4:0] length;
  } config_t;

  typedef struct packed {
    logic        used;
    logic [4:0]  length;
    logic [2:0]  bank_a;
    logic [2:0]  bank_b;
    logic [7:0]  row_a;
    logic [7:0]  row_b;
    logic [39:0] fp;
  } probe_t;

  typedef probe_t [CLASSES-1:0] probes_t;

  typedef struct packed {
    logic        valid;
    logic        in_store;
    logic [2:0]  bank;
    logic [7:0]  row;
    logic        slot;
    logic [3:0]  index;
    logic [63:0] value;
  } change_t;

  // clocks

  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #2.0 hclk = ~hclk;

  // design

  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [191:0] hdr_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [39:0]  res_data;
  logic         lrn_valid = 1'b0;
  logic         lrn_ready;
  logic [191:0] lrn_data = '0;
  logic         lrsp_valid;
  logic         lrsp_ready = 1'b0;
  logic [31:0]  lrsp_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // the matcher is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  cid_matcher dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .lrn_valid     (lrn_valid),
    .lrn_ready     (lrn_ready),
    .lrn_data      (lrn_data),
    .lrsp_valid    (lrsp_valid),
    .lrsp_ready    (lrsp_ready),
    .lrsp_data     (lrsp_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state

  string  test_name = "";
  int     latency_limit = LATENCY_LIMIT;
  real    required_mpps = REQUIRED_MPPS;
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // CRC check

  // values computed apart from the bench, with a plain bitwise CRC in Python
  function automatic void check_crc();
    logic [159:0] keys [5];
    logic [63:0]  expected [5];
    keys[0] = 160'h0102030405060708090a0b0c0d0e0f1011121314;
    expected[0] = 64'hc177642d_a5e96a7c;
    keys[1] = 160'h0102030400000000000000000000000000000000;
    expected[1] = 64'hf8103d38_5d18015d;
    keys[2] = {20{8'hff}};
    expected[2] = 64'hbc9744c4_dcfea677;
    keys[3] = 160'h8000000000000000000000000000000000000000;
    expected[3] = 64'h62dce6a6_bdefc2ec;
    keys[4] = 160'h717569632d636f6e6e656374696f6e2d69642121;
    expected[4] = 64'h2e3ded57_6a1f73ba;
    for (int i = 0; i < 5; i++) begin
      if (key_math::crc_pair(keys[i]) != expected[i])
        fail($sformatf("CRC of key %0d is %h, expected %h", i, key_math::crc_pair(keys[i]), expected[i]));
    end
  endfunction

  // key, probe and entry arithmetic

  // Hashing and key arithmetic are static methods, which the simulator keeps out of
  // line. Expanded at every call site, their unrolled loops make the build far too large.
  class key_math;

    static function logic [31:0] crc_bitwise(logic [159:0] key, logic [31:0] poly);
      logic [31:0] crc;
      crc = '0;
      for (int i = 0; i < 20; i++) begin
        crc = crc ^ {key[159 - 8 * i -: 8], 24'h0};
        for (int b = 0; b < 8; b++)
          crc = crc[31] ? ((crc << 1) ^ poly) : (crc << 1);
      end
      return crc;
    endfunction

    // returns {crc A, crc B}
    static function logic [63:0] crc_pair(logic [159:0] key);
      return {crc_bitwise(key, POLY_A), crc_bitwise(key, POLY_B)};
    endfunction

    static function logic [159:0] mask_key(logic [159:0] window, int length);
      logic [159:0] key;
      key = window;
      for (int i = 0; i < 20; i++)
        if (i >= length)
          key[159 - 8 * i -: 8] = 8'h00;
      return key;
    endfunction

    static function bit class_used(config_t cfg, int c);
      return cfg.enable[c] && cfg.length[c] >= 5'd1 && cfg.length[c] <= 5'd20;
    endfunction

    static function int shortest_class(config_t cfg);
      int best;
      best = -1;
      for (int c = 0; c < CLASSES; c++)
        if (class_used(cfg, c) && (best < 0 || cfg.length[c] < cfg.length[best]))
          best = c;
      return best;
    endfunction

    // returns {oA, oB}
    static function logic [3:0] bank_offsets(logic [159:0] window, config_t cfg);
      int          s;
      logic [63:0] crcs;
      s = shortest_class(cfg);
      if (s < 0)
        return 4'd0;
      crcs = crc_pair(mask_key(window, int'(cfg.length[s])));
      return {crcs[41:40], crcs[9:8]};
    endfunction

    static function probe_t class_probe(logic [159:0] window, config_t cfg, int c, logic [3:0] offsets);
      probe_t      p;
      logic [63:0] crcs;
      logic [1:0]  bank_a;
      logic [1:0]  bank_b;
      crcs = crc_pair(mask_key(window, int'(cfg.length[c])));
      bank_a = offsets[3:2] + 2'(c);
      bank_b = offsets[1:0] + 2'(c);
      p.used = 1'b1;
      p.length = cfg.length[c];
      p.bank_a = {1'b0, bank_a};
      p.bank_b = {1'b1, bank_b};
      p.row_a = crcs[39:32];
      p.row_b = crcs[7:0];
      p.fp = {crcs[63:44], crcs[31:12]};
      return p;
    endfunction

    static function probes_t make_probes(logic [159:0] window, logic [15:0] mask, config_t cfg);
      probes_t    p;
      logic [3:0] offsets;
      p = '0;
      offsets = bank_offsets(window, cfg);
      for (int c = 0; c < CLASSES; c++)
        if (mask[c] && class_used(cfg, c))
          p[c] = class_probe(window, cfg, c, offsets);
      return p;
    endfunction

    // keeps the first length bytes of the window and draws the rest
    static function logic [159:0] with_suffix(logic [159:0] window, int length);
      logic [159:0] result;
      result = random_window();
      for (int i = 0; i < 20; i++)
        if (i < length)
          result[159 - 8 * i -: 8] = window[159 - 8 * i -: 8];
      return result;
    endfunction

    static function logic [159:0] random_window();
      return {$urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // builds a key of the given length whose CRCs end in target_a and target_b. CRC
    // without inversion is linear, so the first bytes are solved for over GF(2).
    static function logic [159:0] steer_key(int length, logic [9:0] target_a, logic [9:0] target_b,
                                               output bit found);
      logic [19:0]  basis_vector [20];
      logic [63:0]  basis_choice [20];
      bit           basis_valid [20];
      logic [19:0]  vector;
      logic [63:0]  choice;
      logic [63:0]  crcs;
      logic [159:0] base;
      logic [159:0] key;
      int           free_bits;
      free_bits = 8 * ((length < 5) ? length : 5);
      for (int attempt = 0; attempt < 8; attempt++) begin
        for (int p = 0; p < 20; p++)
          basis_valid[p] = 1'b0;
        for (int i = 0; i < free_bits; i++) begin
          key = '0;
          key[159 - i] = 1'b1;
          crcs = crc_pair(key);
          vector = {crcs[41:32], crcs[9:0]};
          choice = 64'd1 << i;
          for (int p = 19; p >= 0; p--)
            if (vector[p] && basis_valid[p]) begin
              vector ^= basis_vector[p];
              choice ^= basis_choice[p];
            end
          for (int p = 19; p >= 0; p--)
            if (vector[p]) begin
              basis_valid[p] = 1'b1;
              basis_vector[p] = vector;
              basis_choice[p] = choice;
              break;
            end
        end
        base = mask_key(random_window(), length);
        crcs = crc_pair(base);
        vector = {crcs[41:32], crcs[9:0]} ^ {target_a, target_b};
        choice = '0;
        for (int p = 19; p >= 0; p--)
          if (vector[p] && basis_valid[p]) begin
            vector ^= basis_vector[p];
            choice ^= basis_choice[p];
          end
        if (vector == 0) begin
          found = 1'b1;
          key = base;
          for (int i = 0; i < free_bits; i++)
            if (choice[i])
              key[159 - i] = ~key[159 - i];
          return key;
        end
      end
      found = 1'b0;
      return '0;
    endfunction

  endclass

  // model table

  logic [63:0] table_mem [8][256][2];
  logic [63:0] store_mem [STORE_SIZE];
  config_t     cfg_now = '0;
  config_t     cfg_old = '0;
  bit          cfg_hold = 1'b0;
  longint      cfg_until = -1;
  logic [31:0] model_count [6];
  logic [31:0] conflict_floor = '0;
  longint      conflict_base = 0;
  bit          expect_no_contention = 1'b0;
  logic [31:0] shared_low = '0;
  logic [31:0] shared_high = '0;

  function automatic void clear_table();
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 256; r++) begin
        table_mem[b][r][0] = '0;
        table_mem[b][r][1] = '0;
      end
    for (int s = 0; s < STORE_SIZE; s++)
      store_mem[s] = '0;
  endfunction

  function automatic int store_used();
    int n;
    n = 0;
    for (int s = 0; s < STORE_SIZE; s++)
      n += int'(store_mem[s][63]);
    return n;
  endfunction

  function automatic int table_used();
    int n;
    n = store_used();
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 256; r++)
        n += int'(table_mem[b][r][0][63]) + int'(table_mem[b][r][1][63]);
    return n;
  endfunction

  function automatic logic [7:0] probe_banks(probes_t p);
    logic [7:0] banks;
    banks = '0;
    for (int c = 0; c < CLASSES; c++)
      if (p[c].used) begin
        banks[p[c].bank_a] = 1'b1;
        banks[p[c].bank_b] = 1'b1;
      end
    return banks;
  endfunction

  // two probes of one header in one bank, which at five classes are those of classes 0 and 4
  function automatic bit shares_bank(probes_t p);
    for (int c = 0; c < CLASSES; c++)
      for (int d = c + 1; d < CLASSES; d++)
        if (p[c].used && p[d].used && (p[c].bank_a == p[d].bank_a || p[c].bank_b == p[d].bank_b))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit entry_match(logic [63:0] entry, probe_t p);
    return entry[63] && entry[62:58] == p.length && entry[57:18] == p.fp;
  endfunction

  function automatic logic [63:0] entry_at(probe_t p, logic [1:0] place, int slot);
    case (place)
      PLACE_A: return table_mem[p.bank_a][p.row_a][slot];
      PLACE_B: return table_mem[p.bank_b][p.row_b][slot];
      default: return store_mem[slot];
    endcase
  endfunction

  // first match in the order A0, A1, B0, B1, store 0 upwards
  function automatic bit find_entry(probe_t p, output logic [1:0] place, output int slot);
    place = PLACE_NONE;
    slot = 0;
    for (int s = 0; s < 2; s++)
      if (entry_match(table_mem[p.bank_a][p.row_a][s], p)) begin
        place = PLACE_A;
        slot = s;
        return 1'b1;
      end
    for (int s = 0; s < 2; s++)
      if (entry_match(table_mem[p.bank_b][p.row_b][s], p)) begin
        place = PLACE_B;
        slot = s;
        return 1'b1;
      end
    for (int s = 0; s < STORE_SIZE; s++)
      if (entry_match(store_mem[s], p)) begin
        place = PLACE_STORE;
        slot = s;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic [39:0] lookup(probes_t p, logic [15:0] tag);
    logic        hit;
    logic [4:0]  best;
    logic [17:0] handle;
    logic [1:0]  place;
    int          slot;
    hit = 1'b0;
    best = '0;
    handle = '0;
    for (int c = 0; c < CLASSES; c++)
      if (p[c].used && find_entry(p[c], place, slot))
        if (!hit || p[c].length > best) begin
          hit = 1'b1;
          best = p[c].length;
          handle = entry_at(p[c], place, slot)[17:0];
        end
    return {hit, best, handle, tag};
  endfunction

  function automatic change_t place_change(probe_t p, logic [1:0] place, int slot, logic [63:0] value);
    change_t change;
    change = '0;
    change.valid = 1'b1;
    change.value = value;
    case (place)
      PLACE_A: begin
        change.bank = p.bank_a;
        change.row = p.row_a;
        change.slot = slot[0];
      end
      PLACE_B: begin
        change.bank = p.bank_b;
        change.row = p.row_b;
        change.slot = slot[0];
      end
      default: begin
        change.in_store = 1'b1;
        change.index = slot[3:0];
      end
    endcase
    return change;
  endfunction

  function automatic logic [63:0] read_change(change_t change);
    if (change.in_store)
      return store_mem[change.index];
    return table_mem[change.bank][change.row][change.slot];
  endfunction

  function automatic void write_change(change_t change, logic [63:0] value);
    if (change.in_store)
      store_mem[change.index] = value;
    else
      table_mem[change.bank][change.row][change.slot] = value;
  endfunction

  function automatic int free_slot(logic [2:0] bank, logic [7:0] row);
    for (int s = 0; s < 2; s++)
      if (!table_mem[bank][row][s][63])
        return s;
    return -1;
  endfunction

  function automatic int bucket_load(logic [2:0] bank, logic [7:0] row);
    return int'(table_mem[bank][row][0][63]) + int'(table_mem[bank][row][1][63]);
  endfunction

  // learn rules; access counts the bank reads and writes that the operation needs
  function automatic void learn_model(input logic [191:0] request, output logic [31:0] response,
                                      output change_t change, output int access);
    logic [3:0]  op;
    logic [4:0]  length;
    logic [17:0] handle;
    int          c_learn;
    probe_t      p;
    logic [1:0]  place;
    int          slot;
    logic [63:0] entry;
    int          load_a;
    int          load_b;
    op = request[31:28];
    length = request[27:23];
    handle = request[17:0];
    change = '0;
    access = 0;
    c_learn = -1;
    for (int c = CLASSES - 1; c >= 0; c--)
      if (key_math::class_used(cfg_now, c) && cfg_now.length[c] == length)
        c_learn = c;
    if ((op != OP_INSERT && op != OP_DELETE) || length == 5'd0 || length > 5'd20 || c_learn < 0) begin
      response = {ST_BAD_REQUEST, PLACE_NONE, 4'd0, 4'd0, 18'd0};
      return;
    end
    p = key_math::class_probe(request[191:32], cfg_now, c_learn, key_math::bank_offsets(request[191:32], cfg_now));
    access = 2;
    if (find_entry(p, place, slot)) begin
      entry = entry_at(p, place, slot);
      if (place != PLACE_STORE)
        access++;
      if (op == OP_INSERT) begin
        change = place_change(p, place, slot, {entry[63:18], handle});
        response = {ST_UPDATED, place, 4'(slot), 4'd0, handle};
      end else begin
        change = place_change(p, place, slot, {1'b0, entry[62:0]});
        response = {ST_DELETED, place, 4'(slot), 4'd0, entry[17:0]};
      end
      return;
    end
    if (op == OP_DELETE) begin
      response = {ST_NOT_FOUND, PLACE_NONE, 4'd0, 4'd0, 18'd0};
      return;
    end
    entry = {1'b1, length, p.fp, handle};
    load_a = bucket_load(p.bank_a, p.row_a);
    load_b = bucket_load(p.bank_b, p.row_b);
    if (load_a < 2 && load_a <= load_b) begin
      slot = free_slot(p.bank_a, p.row_a);
      change = place_change(p, PLACE_A, slot, entry);
      response = {ST_INSERTED, PLACE_A, 4'(slot), 4'd0, handle};
      access++;
      return;
    end
    if (load_b < 2) begin
      slot = free_slot(p.bank_b, p.row_b);
      change = place_change(p, PLACE_B, slot, entry);
      response = {ST_INSERTED, PLACE_B, 4'(slot), 4'd0, handle};
      access++;
      return;
    end
    for (int s = 0; s < STORE_SIZE; s++)
      if (!store_mem[s][63]) begin
        change = place_change(p, PLACE_STORE, s, entry);
        response = {ST_INSERTED, PLACE_STORE, 4'(s), 4'd0, handle};
        return;
      end
    response = {ST_FULL, PLACE_NONE, 4'd0, 4'd0, handle};
  endfunction

  // headers in flight, each with every result the specification allows

  logic [15:0] ring_tag [RING];
  probes_t     ring_probe [RING][2];
  int          ring_configs [RING];
  logic [39:0] ring_candidate [RING][MAX_CANDIDATES];
  int          ring_candidates [RING];
  longint      ring_cycle [RING];
  bit          ring_timed [RING];
  logic [7:0]  ring_banks [RING];
  int          ring_head = 0;
  int          ring_tail = 0;

  function automatic void add_candidate(int index, logic [39:0] value);
    for (int k = 0; k < ring_candidates[index]; k++)
      if (ring_candidate[index][k] == value)
        return;
    if (ring_candidates[index] == MAX_CANDIDATES) begin
      fail("too many possible results for one header");
      return;
    end
    ring_candidate[index][ring_candidates[index]] = value;
    ring_candidates[index]++;
  endfunction

  function automatic void add_table_state(int index);
    for (int k = 0; k < ring_configs[index]; k++)
      add_candidate(index, lookup(ring_probe[index][k], ring_tag[index]));
  endfunction

  // learn operation in progress

  bit          learn_busy = 1'b0;
  logic [191:0] learn_request = '0;
  logic [31:0] learn_expect = '0;
  change_t     learn_change = '0;
  longint      learn_cycle = 0;
  bit          learn_ready_held = 1'b0;
  int          learn_effect [6];

  // observations for the tests

  int          status_seen [16];
  int          responses = 0;
  logic [31:0] last_response = '0;
  longint      last_response_cycle = -10;
  longint      last_header_cycle = -10;
  int          header_accepts = 0;
  int          results = 0;
  int          learn_max_latency = 0;
  int          last_learn_latency = 0;
  int          result_max_latency = 0;
  int          timed_results = 0;
  longint      learn_access_total = 0;
  bit          clear_pending = 1'b0;
  int          clears_seen = 0;
  int          ready_low_run = 0;
  int          reset_edges = 0;
  longint      release_cycle = 0;
  bit          await_ready = 1'b0;
  bit          res_stalled = 1'b0;
  logic [39:0] res_held = '0;
  bit          lrsp_stalled = 1'b0;
  logic [31:0] lrsp_held = '0;

  function automatic void model_core_reset();
    clear_table();
    cfg_now = '0;
    cfg_old = '0;
    cfg_until = -1;
    for (int i = 0; i < 6; i++)
      model_count[i] = '0;
    conflict_floor = '0;
    conflict_base = cycle;
    shared_low = '0;
    shared_high = '0;
    ring_head = ring_tail;
    learn_busy = 1'b0;
    clear_pending = 1'b0;
    res_stalled = 1'b0;
    lrsp_stalled = 1'b0;
  endfunction

  // A header is timed against the latency limit when no learn operation and no
  // stalled result can delay it, and every older header in flight is timed and
  // uses other banks. Alone in the block it may share a bank between its own probes.
  function automatic void accept_header(logic [191:0] data);
    int          index;
    bit          window;
    logic [63:0] saved;
    bit          shared_first;
    bit          shared_second;
    bit          shared;
    bit          timed;
    if (ring_tail - ring_head >= RING) begin
      fail("more headers in flight than the bench can track");
      return;
    end
    index = ring_tail % RING;
    window = cfg_hold || cycle <= cfg_until;
    ring_tag[index] = data[15:0];
    ring_cycle[index] = cycle;
    ring_candidates[index] = 0;
    ring_configs[index] = window ? 2 : 1;
    ring_probe[index][0] = key_math::make_probes(data[191:32], data[31:16], cfg_now);
    ring_probe[index][1] = ring_probe[index][0];
    if (window)
      ring_probe[index][1] = key_math::make_probes(data[191:32], data[31:16], cfg_old);
    ring_banks[index] = probe_banks(ring_probe[index][0]) | probe_banks(ring_probe[index][1]);
    shared_first = shares_bank(ring_probe[index][0]);
    shared_second = shares_bank(ring_probe[index][1]);
    shared_low += 32'(shared_first && shared_second);
    shared_high += 32'(shared_first || shared_second);
    shared = shared_first || shared_second;
    timed = res_ready && !learn_busy && !lrn_valid;
    for (int n = ring_head; n < ring_tail; n++)
      if (shared || !ring_timed[n % RING] || (ring_banks[n % RING] & ring_banks[index]) != 0)
        timed = 1'b0;
    ring_timed[index] = timed;
    ring_tail++;
    add_table_state(index);
    if (learn_busy && learn_change.valid) begin
      saved = read_change(learn_change);
      write_change(learn_change, learn_change.value);
      add_table_state(index);
      write_change(learn_change, saved);
    end
    header_accepts++;
    last_header_cycle = cycle;
  endfunction

  function automatic void accept_learn(logic [191:0] data);
    logic [31:0] expect_response;
    change_t     change;
    int          access;
    if (learn_busy)
      fail("learn request taken before the previous response");
    for (int n = ring_head; n < ring_tail; n++)
      ring_timed[n % RING] = 1'b0;
    learn_model(data, expect_response, change, access);
    learn_busy = 1'b1;
    learn_request = data;
    learn_expect = expect_response;
    learn_change = change;
    learn_cycle = cycle;
    learn_ready_held = 1'b1;
    learn_access_total += access;
    for (int i = 0; i < 6; i++)
      learn_effect[i] = 0;
    if (expect_response[31:28] == ST_INSERTED && expect_response[27:26] == PLACE_STORE) begin
      learn_effect[COUNT_OVERFLOW] = 1;
      learn_effect[COUNT_STORE] = 1;
    end
    if (expect_response[31:28] == ST_FULL)
      learn_effect[COUNT_FAIL] = 1;
    if (expect_response[31:28] == ST_DELETED && expect_response[27:26] == PLACE_STORE)
      learn_effect[COUNT_STORE] = -1;
  endfunction

  function automatic void take_response(logic [31:0] data);
    int latency;
    if (!learn_busy) begin
      fail($sformatf("learn response %h with no request outstanding", data));
      return;
    end
    if (data != learn_expect)
      fail($sformatf("learn response %h (status %0d place %0d slot %0d handle %h), expected %h (status %0d place %0d slot %0d handle %h) for request %h",
                     data, data[31:28], data[27:26], data[25:22], data[17:0],
                     learn_expect, learn_expect[31:28], learn_expect[27:26], learn_expect[25:22], learn_expect[17:0],
                     learn_request));
    latency = int'(cycle - learn_cycle);
    last_learn_latency = latency;
    if (learn_ready_held && latency > learn_max_latency)
      learn_max_latency = latency;
    if (learn_change.valid)
      write_change(learn_change, learn_change.value);
    model_count[COUNT_STORE] = 32'(store_used());
    model_count[COUNT_OVERFLOW] += 32'(learn_effect[COUNT_OVERFLOW]);
    model_count[COUNT_FAIL] += 32'(learn_effect[COUNT_FAIL]);
    learn_busy = 1'b0;
    status_seen[data[31:28]]++;
    responses++;
    last_response = data;
    last_response_cycle = cycle;
    for (int n = ring_head; n < ring_tail; n++)
      add_table_state(n % RING);
  endfunction

  function automatic void take_result(logic [39:0] data);
    int    index;
    bit    found;
    int    latency;
    string allowed;
    if (ring_head == ring_tail) begin
      fail($sformatf("result %h with no header in flight", data));
      return;
    end
    index = ring_head % RING;
    found = 1'b0;
    allowed = "";
    for (int k = 0; k < ring_candidates[index]; k++) begin
      if (ring_candidate[index][k] == data)
        found = 1'b1;
      allowed = {allowed, $sformatf(" %h", ring_candidate[index][k])};
    end
    if (!found)
      fail($sformatf("result %h (hit %0d length %0d handle %h tag %h), expected one of%s",
                     data, data[39], data[38:34], data[33:16], data[15:0], allowed));
    latency = int'(cycle - ring_cycle[index]);
    if (ring_timed[index]) begin
      latency_bound: assert (latency <= latency_limit)
        else $error("result for the header with tag %h and no conflict %0d cycles after its accept", data[15:0], latency);
      timed_results++;
      if (latency > result_max_latency)
        result_max_latency = latency;
    end
    if (data[39])
      model_count[COUNT_HIT]++;
    else
      model_count[COUNT_MISS]++;
    ring_head++;
    results++;
  endfunction

  // sources and sinks

  logic [191:0] hdr_queue [$];
  logic [191:0] lrn_queue [$];
  int           hdr_percent = 100;
  int           lrn_percent = 100;
  int           res_percent = 100;
  int           lrsp_percent = 100;
  bit           hdr_after_response = 1'b0;
  logic [15:0]  next_tag = '0;

  function automatic bit chance(int percent);
    return percent >= 100 || (percent > 0 && $urandom_range(99) < percent);
  endfunction

  always @(posedge clk) begin
    bit hdr_fire;
    bit res_fire;
    bit lrn_fire;
    bit lrsp_fire;
    int index;
    cycle++;
    hdr_fire = hdr_valid && hdr_ready;
    res_fire = res_valid && res_ready;
    lrn_fire = lrn_valid && lrn_ready;
    lrsp_fire = lrsp_valid && lrsp_ready;

    if (!rst_n) begin
      // transfers in the two cycles before the reset takes effect are dropped, not judged
      if (reset_edges == 0)
        model_core_reset();
      reset_edges++;
      await_ready = 1'b1;
      ready_low_run = 0;
      if (reset_edges > 4 && (hdr_ready || lrn_ready || res_valid || lrsp_valid))
        fail("ready or valid high while the core reset is asserted");
    end else begin
      if (reset_edges != 0)
        release_cycle = cycle;
      reset_edges = 0;

      // ready after a reset waits for the table clear
      if (await_ready && (hdr_ready || lrn_ready)) begin
        await_ready = 1'b0;
        if (cycle - release_cycle < CLEAR_ROWS || cycle - release_cycle > 400)
          fail($sformatf("ready rose %0d cycles after the core reset was released", cycle - release_cycle));
      end

      // a table clear is seen as a long stretch with both readies low
      if (clear_pending && ready_low_run >= CLEAR_ROWS && (hdr_ready || lrn_ready)) begin
        clear_table();
        model_count[COUNT_STORE] = '0;
        clear_pending = 1'b0;
        clears_seen++;
      end
      ready_low_run = (hdr_ready || lrn_ready) ? 0 : ready_low_run + 1;

      if (res_stalled && (!res_valid || res_data != res_held))
        fail("result withdrawn or changed before its transfer");
      if (lrsp_stalled && (!lrsp_valid || lrsp_data != lrsp_held))
        fail("learn response withdrawn or changed before its transfer");
      res_stalled = res_valid && !res_ready;
      res_held = res_data;
      lrsp_stalled = lrsp_valid && !lrsp_ready;
      lrsp_held = lrsp_data;

      if (hdr_fire)
        accept_header(hdr_data);
      if (lrsp_fire)
        take_response(lrsp_data);
      if (res_fire)
        take_result(res_data);
      if (lrn_fire)
        accept_learn(lrn_data);

      // latency limits
      if (learn_busy && !lrsp_ready)
        learn_ready_held = 1'b0;
      if (learn_busy && learn_ready_held && cycle - learn_cycle > LEARN_LIMIT) begin
        fail($sformatf("learn request %h without a response %0d cycles after its transfer", learn_request, LEARN_LIMIT));
        learn_ready_held = 1'b0;
      end
      for (int n = ring_head; n < ring_tail; n++) begin
        index = n % RING;
        if (!res_ready)
          ring_timed[index] = 1'b0;
        if (ring_timed[index]) begin
          latency_pending: assert (cycle - ring_cycle[index] < latency_limit)
            else $error("header with tag %h and no conflict without a result %0d cycles after its accept",
                        ring_tag[index], cycle - ring_cycle[index]);
        end
      end
    end

    // header source
    if (hdr_fire || !hdr_valid) begin
      if (hdr_queue.size() != 0 && (hdr_after_response ? lrsp_fire : chance(hdr_percent))) begin
        hdr_data <= hdr_queue.pop_front();
        hdr_valid <= 1'b1;
        hdr_after_response = 1'b0;
      end else begin
        hdr_valid <= 1'b0;
      end
    end

    // learn source
    if (lrn_fire || !lrn_valid) begin
      if (lrn_queue.size() != 0 && chance(lrn_percent)) begin
        lrn_data <= lrn_queue.pop_front();
        lrn_valid <= 1'b1;
      end else begin
        lrn_valid <= 1'b0;
      end
    end

    res_ready <= chance(res_percent);
    lrsp_ready <= chance(lrsp_percent);
  end

  // counter snapshots may come from any core cycle of the transfer
  bit          count_track = 1'b0;
  logic [31:0] count_low [6];
  logic [31:0] count_high [6];

  function automatic logic [31:0] model_value(int i, bit pending);
    logic [31:0] value;
    value = model_count[i];
    if (pending && learn_busy)
      value += 32'(learn_effect[i]);
    return value;
  endfunction

  function automatic void track_counts(bit first);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      if (first) begin
        count_low[i] = model_value(i, 1'b0);
        count_high[i] = count_low[i];
      end
      for (int p = 0; p < 2; p++) begin
        value = model_value(i, p[0]);
        if (value < count_low[i])
          count_low[i] = value;
        if (value > count_high[i])
          count_high[i] = value;
      end
    end
  endfunction

  always @(posedge clk)
    if (count_track)
      track_counts(1'b0);

  // fabric reset leaves the slave idle and ready
  bit hresetn_was_low = 1'b0;

  always @(posedge hclk) begin
    if (hresetn_was_low && (!ahb_hreadyout || ahb_hresp))
      fail("AHB slave not ready and OKAY during the fabric reset");
    hresetn_was_low = !hresetn;
  end

  // ahb_hrdata outside the last cycle of an OKAY read holds that read's data
  bit          read_phase = 1'b0;
  bit          hrdata_known = 1'b0;
  logic [31:0] hrdata_held = '0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      read_phase = 1'b0;
      hrdata_known = 1'b1;
      hrdata_held = '0;
    end else begin
      if (read_phase && ahb_hreadyout && !ahb_hresp)
        hrdata_held = ahb_hrdata;
      else if (hrdata_known && ahb_hrdata !== hrdata_held)
        fail($sformatf("ahb_hrdata is %h outside a read data phase, the last OKAY read gave %h", ahb_hrdata, hrdata_held));
      if (ahb_hreadyout)
        read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // AHB-Lite master

  // the master drives and samples 100 ps after each hclk edge, so that a value read
  // there is the one that the slave and master sample at the next edge
  localparam real BUS_SKEW_NS = 0.1;

  task automatic bus_edge();
    @(posedge hclk);
    #(BUS_SKEW_NS);
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans, input bit align,
                              output logic [31:0] rdata, output bit error, output int waits);
    bit error_first;
    if (align)
      bus_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = addr;
    while (!ahb_hreadyout)
      bus_edge();
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    error_first = 1'b0;
    while (!ahb_hreadyout) begin
      if (error_first)
        fail($sformatf("ERROR response to %h longer than two cycles", addr));
      error_first = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB transfer to %h never completes", addr));
        break;
      end
      bus_edge();
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !error_first)
      fail($sformatf("ERROR response to %h without its first cycle", addr));
    if (!error && error_first)
      fail($sformatf("first ERROR cycle to %h ends with OKAY", addr));
    bus_edge();
  endtask

  function automatic bit core_register(logic [11:0] addr);
    return addr != REG_ID && addr != REG_STATUS;
  endfunction

  function automatic logic [31:0] class_value(config_t cfg, int c);
    return {23'd0, cfg.enable[c], 3'd0, cfg.length[c]};
  endfunction

  function automatic void check_waits(logic [11:0] addr, int waits);
    if (core_register(addr) && waits != CORE_WAITS)
      fail($sformatf("core-domain register %h answered after %0d wait states, expected %0d", addr, waits, CORE_WAITS));
    if (!core_register(addr) && waits != 0)
      fail($sformatf("fabric register %h answered after %0d wait states", addr, waits));
  endfunction

  task automatic do_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          c;
    c = (int'(addr) - int'(REG_CLASS)) / 4;
    if (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES) begin
      cfg_old = cfg_now;
      cfg_now.length[c] = data[4:0];
      cfg_now.enable[c] = data[8];
      cfg_hold = 1'b1;
    end
    if (addr == REG_CTRL && data[0])
      clear_pending = 1'b1;
    bus_transfer(1'b1, addr, data, 3'd2, 2'd2, 1'b1, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
    else if (addr == REG_CTRL || (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES))
      check_waits(addr, waits);
    if (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES) begin
      if (error)
        cfg_now = cfg_old;
      cfg_hold = 1'b0;
      cfg_until = cycle + 3;
    end
    if (addr == REG_CTRL && data[1] && !error) begin
      for (int i = 0; i < 5; i++)
        model_count[i] = '0;
      conflict_floor = '0;
      conflict_base = cycle;
      shared_low = '0;
      shared_high = '0;
    end
  endtask

  task automatic do_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    bus_transfer(1'b0, addr, 32'h0, 3'd2, 2'd2, 1'b1, data, error, waits);
    if (error)
      fail($sformatf("read of %h answered ERROR", addr));
    else
      check_waits(addr, waits);
  endtask

  // reads a register and compares it with the model
  task automatic do_check(logic [11:0] addr);
    logic [31:0] value;
    int          i;
    if (addr >= REG_HIT && addr <= REG_STORE_USED) begin
      i = (int'(addr) - int'(REG_HIT)) / 4;
      track_counts(1'b1);
      count_track = 1'b1;
      do_read(addr, value);
      count_track = 1'b0;
      track_counts(1'b0);
      if (i == COUNT_CONFLICT) begin
        if (expect_no_contention && (value < shared_low || value > shared_high))
          fail($sformatf("CONFLICT_COUNT is %0d with no contention between headers, expected %0d to %0d from headers that share a bank",
                         value, shared_low, shared_high));
        if (value < conflict_floor || longint'(value) > cycle - conflict_base)
          fail($sformatf("CONFLICT_COUNT is %0d, outside %0d to %0d", value, conflict_floor, cycle - conflict_base));
        conflict_floor = value;
      end else if (value < count_low[i] || value > count_high[i]) begin
        fail($sformatf("counter at %h reads %0d, model %0d to %0d", addr, value, count_low[i], count_high[i]));
      end
      return;
    end
    do_read(addr, value);
    if (addr == REG_ID && value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    if (addr == REG_STATUS && value[0])
      fail("STATUS.CORE_DOWN set with the core running");
    if (addr == REG_CTRL && value != 0)
      fail($sformatf("CTRL reads %h", value));
    if (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES &&
        value != class_value(cfg_now, (int'(addr) - int'(REG_CLASS)) / 4))
      fail($sformatf("CLASS register %h reads %h, expected %h", addr, value,
                     class_value(cfg_now, (int'(addr) - int'(REG_CLASS)) / 4)));
  endtask

  task automatic do_check_counters();
    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_USED; addr += 4)
      do_check(addr);
  endtask

  task automatic do_check_registers();
    for (logic [11:0] addr = REG_ID; addr <= REG_STORE_USED; addr += 4)
      if (addr <= REG_CTRL || (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES) || addr >= REG_HIT)
        do_check(addr);
  endtask

  // one process drives the bus, and the tests post their transfers to it
  bit          bus_request = 1'b0;
  bit          bus_done = 1'b0;
  int          bus_op = 0;
  bit          bus_write = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [2:0]  bus_size = 3'd2;
  logic [1:0]  bus_trans = 2'd2;
  bit          bus_align = 1'b1;
  logic [31:0] bus_rdata = '0;
  bit          bus_error = 1'b0;
  int          bus_waits = 0;

  initial forever begin
    wait (bus_request);
    bus_request = 1'b0;
    case (bus_op)
      0: bus_transfer(bus_write, bus_addr, bus_wdata, bus_size, bus_trans, bus_align, bus_rdata, bus_error, bus_waits);
      1: do_write(bus_addr, bus_wdata);
      2: do_read(bus_addr, bus_rdata);
      3: do_check(bus_addr);
      4: do_check_registers();
      default: do_check_counters();
    endcase
    bus_done = 1'b1;
  end

  task automatic bus_call(int op, bit write, logic [11:0] addr, logic [31:0] wdata,
                          logic [2:0] size, logic [1:0] trans, bit align);
    bus_op = op;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_size = size;
    bus_trans = trans;
    bus_align = align;
    bus_done = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input bit align,
                            output logic [31:0] rdata, output bit error, output int waits);
    bus_call(0, write, addr, wdata, size, trans, align);
    rdata = bus_rdata;
    error = bus_error;
    waits = bus_waits;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bus_call(1, 1'b1, addr, data, 3'd2, 2'd2, 1'b1);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bus_call(2, 1'b0, addr, 32'h0, 3'd2, 2'd2, 1'b1);
    data = bus_rdata;
  endtask

  task automatic reg_check(logic [11:0] addr);
    bus_call(3, 1'b0, addr, 32'h0, 3'd2, 2'd2, 1'b1);
  endtask

  task automatic check_registers();
    bus_call(4, 1'b0, REG_ID, 32'h0, 3'd2, 2'd2, 1'b1);
  endtask

  task automatic check_counters();
    bus_call(5, 1'b0, REG_HIT, 32'h0, 3'd2, 2'd2, 1'b1);
  endtask

  task automatic configure(config_t cfg);
    for (int c = 0; c < CLASSES; c++)
      reg_write(REG_CLASS + 12'(4 * c), class_value(cfg, c));
  endtask

  // lengths and enables of classes at and above CLASSES are dropped
  function automatic config_t make_config(int l0, int l1, int l2, int l3, int l4, logic [4:0] enable);
    config_t cfg;
    int      lengths [5];
    lengths = '{l0, l1, l2, l3, l4};
    for (int c = 0; c < CLASSES; c++) begin
      cfg.length[c] = 5'(lengths[c]);
      cfg.enable[c] = enable[c];
    end
    return cfg;
  endfunction

  // stimulus helpers

  task automatic send_header(logic [159:0] window, logic [15:0] mask);
    hdr_queue.push_back({window, mask, next_tag});
    next_tag++;
  endtask

  task automatic send_learn(logic [3:0] op, int length, logic [159:0] window, logic [17:0] handle);
    lrn_queue.push_back({window, op, 5'(length), 5'd0, handle});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_learn_done();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((lrn_queue.size() != 0 || lrn_valid || learn_busy) && guard < 20000);
    if (guard >= 20000)
      fail("learn traffic never drains");
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((hdr_queue.size() != 0 || hdr_valid || ring_head != ring_tail ||
                lrn_queue.size() != 0 || lrn_valid || learn_busy) && guard < 100000);
    if (guard >= 100000)
      fail($sformatf("traffic never drains: %0d headers queued, %0d in flight",
                     hdr_queue.size(), ring_tail - ring_head));
    wait_cycles(4);
  endtask

  task automatic learn_and_wait(logic [3:0] op, int length, logic [159:0] window, logic [17:0] handle);
    send_learn(op, length, window, handle);
    wait_learn_done();
  endtask

  // one header at a time, so that the latency limit applies to each
  task automatic probe(logic [159:0] window, logic [15:0] mask);
    send_header(window, mask);
    drain();
  endtask

  task automatic expect_status(logic [3:0] status, logic [1:0] place, string step, bit any_place = 1'b0);
    if (last_response[31:28] != status || (!any_place && last_response[27:26] != place))
      fail($sformatf("%s: the model gave status %0d place %0d, the test needs %0d %0d",
                     step, last_response[31:28], last_response[27:26], status, place));
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    bit          error;
    int          waits;
    for (int n = 0; n < 100; n++) begin
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
      if (!error && !value[0])
        return;
    end
    fail("STATUS.CORE_DOWN never clears");
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (!(hdr_ready || lrn_ready) && guard < 2000);
    if (guard >= 2000)
      fail("hdr_ready and lrn_ready never rise after reset");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) bus_edge();
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    wait_ready();
    wait_core_up();
  endtask

  // stored keys for the traffic generators
  logic [159:0] key_window [$];
  int           key_length [$];

  function automatic int random_used_length(config_t cfg);
    int c;
    do
      c = $urandom_range(CLASSES - 1);
    while (!key_math::class_used(cfg, c));
    return int'(cfg.length[c]);
  endfunction

  function automatic int class_of_length(config_t cfg, int length);
    for (int c = 0; c < CLASSES; c++)
      if (key_math::class_used(cfg, c) && int'(cfg.length[c]) == length)
        return c;
    return 0;
  endfunction

  task automatic preload(int count, config_t cfg);
    logic [159:0] window;
    int           length;
    for (int n = 0; n < count; n++) begin
      window = key_math::random_window();
      length = random_used_length(cfg);
      send_learn(OP_INSERT, length, window, 18'($urandom));
      key_window.push_back(window);
      key_length.push_back(length);
    end
    wait_learn_done();
  endtask

  function automatic logic [159:0] traffic_window(int hit_percent);
    int n;
    if (key_window.size() == 0 || !chance(hit_percent))
      return key_math::random_window();
    n = $urandom_range(key_window.size() - 1);
    return key_math::with_suffix(key_window[n], key_length[n]);
  endfunction

  function automatic logic [15:0] traffic_mask();
    if (chance(75))
      return ALL_CLASSES;
    return 16'($urandom);
  endfunction

  // counts header accepts over a stretch of saturated input
  task automatic measure_rate(int warmup, int span, output real rate);
    int first;
    wait_cycles(warmup);
    first = header_accepts;
    wait_cycles(span);
    rate = real'(header_accepts - first) / real'(span);
  endtask

  // table clear through CTRL, as software does after a class change
  task automatic table_clear();
    logic [31:0] value;
    int          clears_before;
    drain();
    clears_before = clears_seen;
    reg_write(REG_CTRL, 32'h1);
    value = 32'h1;
    for (int n = 0; n < 40 && value[0]; n++)
      reg_read(REG_CTRL, value);
    drain();
    if (clears_seen != clears_before + 1)
      fail("no table clear seen at the ports after TABLE_CLEAR");
  endtask

  // keys of one length that share both buckets under a configuration whose
  // shortest enabled class has that length
  task automatic steer_keys(int length, int count, output logic [159:0] keys [40]);
    logic [9:0] target_a;
    logic [9:0] target_b;
    bit         found;
    target_a = 10'($urandom);
    target_b = 10'($urandom);
    for (int k = 0; k < count; k++) begin
      keys[k] = key_math::steer_key(length, target_a, target_b, found);
      if (!found)
        fail("no key found for the chosen buckets");
    end
  endtask

  // tests

  task automatic test_lookup();
    config_t      cfg_unique;
    config_t      cfg_other;
    config_t      cfg_shared;
    config_t      cfg_rotated;
    logic [159:0] windows [24];
    logic [17:0]  handle;
    int           lengths [5];
    cfg_unique = make_config(4, 8, 12, 16, 20, 5'b11111);
    configure(cfg_unique);
    expect_no_contention = 1'b1;
    lengths = '{4, 8, 12, 16, 20};

    // entries at several lengths of each window
    handle = 18'h100;
    for (int w = 0; w < 24; w++) begin
      windows[w] = key_math::random_window();
      for (int k = 0; k < CLASSES; k++)
        if (w < 4 ? k != 2 : chance(50)) begin
          learn_and_wait(OP_INSERT, lengths[k], windows[w], handle);
          handle++;
        end
    end

    // longest hit, masks, suffixes, misses
    for (int w = 0; w < 24; w++) begin
      probe(windows[w], ALL_CLASSES);
      probe(key_math::with_suffix(windows[w], 8), ALL_CLASSES);
      probe(windows[w], 16'($urandom_range(ALL_CLASSES)));
      probe(windows[w], 16'h0007);
      probe(windows[w], 16'h0011);
    end
    for (int n = 0; n < 16; n++)
      probe(key_math::random_window(), ALL_CLASSES);

    // each class alone, so that every class reaches every bank without a rival
    for (int w = 0; w < 24; w++)
      for (int c = 0; c < CLASSES; c++)
        probe(windows[w], 16'h0001 << c);

    // no enabled class selected
    probe(windows[0], 16'h0000);
    probe(windows[0], ~ALL_CLASSES);
    probe(windows[1], ALL_CLASSES + 16'd1);
    reg_write(REG_CLASS + 12'd4, class_value(make_config(4, 8, 12, 16, 20, 5'b11101), 1));
    probe(windows[0], 16'h0002);
    probe(windows[0], ~ALL_CLASSES | 16'h0002);
    configure(cfg_unique);

    // two classes with one length: store the same 8-byte keys in class 2 too
    cfg_other = make_config(4, 9, 8, 16, 20, 5'b11111);
    cfg_shared = make_config(4, 8, 8, 16, 20, 5'b11111);
    configure(cfg_other);
    for (int w = 0; w < 4; w++)
      learn_and_wait(OP_INSERT, 8, windows[w], 18'h3F000 + 18'(w));
    configure(cfg_shared);
    for (int w = 0; w < 4; w++) begin
      probe(windows[w], ALL_CLASSES);
      probe(windows[w], 16'h0004);
      probe(windows[w], 16'h0006);
      probe(key_math::with_suffix(windows[w], 8), 16'h000D);
    end
    configure(cfg_unique);
    learn_and_wait(OP_DELETE, 8, windows[0], 18'h0);
    expect_status(ST_DELETED, PLACE_A, "delete of class 1 copy", 1'b1);
    configure(cfg_shared);
    probe(windows[0], ALL_CLASSES);
    probe(windows[0], 16'h0006);

    // offsets from a shortest class that is not class 0
    cfg_rotated = make_config(12, 4, 16, 7, 10, 5'b11111);
    configure(cfg_rotated);
    lengths = '{12, 4, 16, 7, 10};
    for (int w = 8; w < 20; w++)
      for (int k = 0; k < CLASSES; k++)
        if (chance(60)) begin
          learn_and_wait(OP_INSERT, lengths[k], windows[w], handle);
          handle++;
        end
    for (int w = 8; w < 20; w++) begin
      probe(windows[w], ALL_CLASSES);
      probe(windows[w], 16'($urandom_range(ALL_CLASSES)));
    end
    drain();
    check_registers();
    if (timed_results < 100)
      fail($sformatf("only %0d results timed against the latency limit", timed_results));
  endtask

  task automatic test_learn();
    config_t      cfg;
    logic [9:0]   target_a;
    logic [9:0]   target_b;
    logic [159:0] filler [4];
    logic [159:0] spill [17];
    logic [159:0] window;
    bit           found;
    logic [159:0] keys [40];
    logic [159:0] spilled [CLASSES];
    config_t      cfg_single;
    config_t      cfg_first;
    config_t      cfg_second;
    int           entry;
    cfg = make_config(8, 12, 16, 20, 18, 5'b11111);
    configure(cfg);
    target_a = 10'($urandom);
    target_b = 10'($urandom);
    for (int k = 0; k < 4; k++) begin
      filler[k] = key_math::steer_key(8, target_a, target_b, found);
      if (!found)
        fail("no key found for the chosen buckets");
    end
    for (int k = 0; k < 17; k++) begin
      spill[k] = key_math::steer_key(8, target_a, target_b, found);
      if (!found)
        fail("no key found for the chosen buckets");
    end

    // two buckets fill A first on a tie, then the less-loaded one
    learn_and_wait(OP_INSERT, 8, filler[0], 18'h00001);
    expect_status(ST_INSERTED, PLACE_A, "first insert");
    learn_and_wait(OP_INSERT, 8, filler[1], 18'h00002);
    expect_status(ST_INSERTED, PLACE_B, "second insert");
    learn_and_wait(OP_INSERT, 8, filler[2], 18'h00003);
    expect_status(ST_INSERTED, PLACE_A, "third insert");
    learn_and_wait(OP_INSERT, 8, filler[3], 18'h00004);
    expect_status(ST_INSERTED, PLACE_B, "fourth insert");
    for (int k = 0; k < 4; k++)
      probe(key_math::with_suffix(filler[k], 8), ALL_CLASSES);

    // update, then probe
    learn_and_wait(OP_INSERT, 8, key_math::with_suffix(filler[0], 8), 18'h2AAAA);
    expect_status(ST_UPDATED, PLACE_A, "update");
    probe(filler[0], ALL_CLASSES);
    probe(filler[0], 16'h0001);

    // spill into the overflow store until it is full
    for (int k = 0; k < 16; k++) begin
      learn_and_wait(OP_INSERT, 8, spill[k], 18'h01000 + 18'(k));
      expect_status(ST_INSERTED, PLACE_STORE, "spill");
    end
    check_counters();
    learn_and_wait(OP_INSERT, 8, spill[16], 18'h01FFF);
    expect_status(ST_FULL, PLACE_NONE, "insert into a full store");
    learn_and_wait(OP_INSERT, 8, spill[3], 18'h01333);
    expect_status(ST_UPDATED, PLACE_STORE, "update in the store");
    for (int k = 0; k < 17; k++)
      probe(spill[k], ALL_CLASSES);
    check_counters();

    // delete, then probe; insert into the freed slots
    learn_and_wait(OP_DELETE, 8, filler[2], 18'h0);
    expect_status(ST_DELETED, PLACE_A, "delete from bucket A");
    probe(filler[2], ALL_CLASSES);
    learn_and_wait(OP_DELETE, 8, filler[2], 18'h0);
    expect_status(ST_NOT_FOUND, PLACE_NONE, "second delete");
    learn_and_wait(OP_INSERT, 8, spill[16], 18'h02001);
    expect_status(ST_INSERTED, PLACE_A, "insert into a freed bucket slot");
    probe(spill[16], ALL_CLASSES);
    learn_and_wait(OP_DELETE, 8, spill[0], 18'h0);
    expect_status(ST_DELETED, PLACE_STORE, "delete from the store");
    probe(spill[0], ALL_CLASSES);
    learn_and_wait(OP_INSERT, 8, filler[2], 18'h02002);
    expect_status(ST_INSERTED, PLACE_STORE, "insert into a freed store entry");
    learn_and_wait(OP_DELETE, 8, filler[1], 18'h0);
    expect_status(ST_DELETED, PLACE_B, "delete from bucket B");
    probe(filler[1], ALL_CLASSES);
    check_counters();

    // keys of the other classes
    for (int k = 0; k < 12; k++) begin
      window = key_math::random_window();
      learn_and_wait(OP_INSERT, 12 + 4 * (k % 3), window, 18'h03000 + 18'(k));
      probe(window, ALL_CLASSES);
      learn_and_wait(OP_DELETE, 12 + 4 * (k % 3), key_math::with_suffix(window, 12 + 4 * (k % 3)), 18'h0);
      probe(window, ALL_CLASSES);
    end

    // refused requests
    window = key_math::random_window();
    learn_and_wait(4'd0, 8, window, 18'h1);
    learn_and_wait(4'd3, 8, window, 18'h2);
    learn_and_wait(4'd15, 8, window, 18'h3);
    learn_and_wait(OP_INSERT, 0, window, 18'h4);
    learn_and_wait(OP_INSERT, 21, window, 18'h5);
    learn_and_wait(OP_INSERT, 31, window, 18'h6);
    learn_and_wait(OP_INSERT, 9, window, 18'h7);
    learn_and_wait(OP_DELETE, 0, window, 18'h8);
    learn_and_wait(OP_DELETE, 13, window, 18'h9);
    expect_status(ST_BAD_REQUEST, PLACE_NONE, "refused delete");
    probe(window, ALL_CLASSES);

    // a header accepted in the cycle after the response sees the change
    for (int k = 0; k < 6; k++) begin
      window = key_math::random_window();
      hdr_after_response = 1'b1;
      send_header(window, ALL_CLASSES);
      send_learn(OP_INSERT, 16, window, 18'h04000 + 18'(k));
      drain();
      if (last_header_cycle != last_response_cycle + 1)
        $display("note: header accepted %0d cycles after the insert response", last_header_cycle - last_response_cycle);
      hdr_after_response = 1'b1;
      send_header(window, ALL_CLASSES);
      send_learn(OP_DELETE, 16, window, 18'h0);
      drain();
      if (last_header_cycle != last_response_cycle + 1)
        $display("note: header accepted %0d cycles after the delete response", last_header_cycle - last_response_cycle);
    end

    // every overflow store entry inserted, updated, deleted and refilled in turn
    table_clear();
    steer_keys(8, 36, keys);
    for (int k = 0; k < 4; k++)
      learn_and_wait(OP_INSERT, 8, keys[k], 18'h05000 + 18'(k));
    for (int e = 0; e < 16; e++) begin
      learn_and_wait(OP_INSERT, 8, keys[4 + e], 18'h05100 + 18'(e));
      expect_status(ST_INSERTED, PLACE_STORE, "fill of the store in order");
    end
    for (int e = 15; e >= 0; e--) begin
      learn_and_wait(OP_INSERT, 8, keys[4 + e], 18'h05200 + 18'(e));
      expect_status(ST_UPDATED, PLACE_STORE, "update at every store entry");
      probe(keys[4 + e], 16'h0001);
    end
    for (int n = 0; n < 16; n++) begin
      entry = (7 * n + 3) % 16;
      learn_and_wait(OP_DELETE, 8, key_math::with_suffix(keys[4 + entry], 8), 18'h0);
      expect_status(ST_DELETED, PLACE_STORE, "delete at every store entry");
      probe(keys[4 + entry], ALL_CLASSES);
      learn_and_wait(OP_INSERT, 8, keys[20 + entry], 18'h05300 + 18'(entry));
      expect_status(ST_INSERTED, PLACE_STORE, "refill of the one free store entry");
      probe(keys[20 + entry], ALL_CLASSES);
    end
    for (int e = 0; e < 16; e++)
      send_header(keys[20 + e], ALL_CLASSES);
    drain();
    check_counters();
    for (int e = 0; e < 16; e++) begin
      learn_and_wait(OP_DELETE, 8, keys[20 + e], 18'h0);
      expect_status(ST_DELETED, PLACE_STORE, "delete in store order");
    end
    check_counters();

    // keys of each class in every store entry, found through that class alone
    for (int c = 0; c < CLASSES; c++) begin
      cfg_single = cfg;
      cfg_single.enable = '0;
      cfg_single.enable[c] = 1'b1;
      configure(cfg_single);
      table_clear();
      steer_keys(int'(cfg.length[c]), 20, keys);
      for (int k = 0; k < 20; k++)
        learn_and_wait(OP_INSERT, int'(cfg.length[c]), keys[k], 18'h06000 + 18'(32 * c + k));
      expect_status(ST_INSERTED, PLACE_STORE, "spill of a single class");
      spilled[c] = keys[4 + 3 * c];
      for (int e = 0; e < 16; e++)
        probe(key_math::with_suffix(keys[4 + e], int'(cfg.length[c])), 16'h0001 << c);
      probe(keys[19], ALL_CLASSES);
    end
    configure(cfg);
    for (int c = 0; c < CLASSES; c++) begin
      probe(key_math::with_suffix(spilled[c], int'(cfg.length[c])), 16'h0001 << c);
      probe(spilled[c], ALL_CLASSES);
    end

    // one key in bucket B under one class and in the store under another of the
    // same length, which is what skipping the table clear after a class change leaves
    cfg_first = make_config(8, 12, 12, 20, 18, 5'b00010);
    cfg_second = make_config(8, 12, 12, 20, 18, 5'b00100);
    configure(cfg_first);
    table_clear();
    steer_keys(12, 5, keys);
    learn_and_wait(OP_INSERT, 12, keys[0], 18'h07000);
    expect_status(ST_INSERTED, PLACE_A, "filler in bucket A");
    learn_and_wait(OP_INSERT, 12, keys[4], 18'h07104);
    expect_status(ST_INSERTED, PLACE_B, "key in bucket B");
    configure(cfg_second);
    for (int k = 0; k < 4; k++)
      learn_and_wait(OP_INSERT, 12, keys[k], 18'h07200 + 18'(k));
    learn_and_wait(OP_INSERT, 12, keys[4], 18'h07304);
    expect_status(ST_INSERTED, PLACE_STORE, "second copy in the store");
    probe(keys[4], 16'h0004);
    configure(cfg_first);
    for (int n = 0; n < 16; n++)
      send_header(key_math::with_suffix(keys[4], 12), (n % 2 == 0) ? 16'h0002 : ALL_CLASSES);
    drain();
    for (int n = 0; n < 9; n++)
      probe(keys[4], 16'h0002);
    learn_and_wait(OP_INSERT, 12, keys[4], 18'h07404);
    expect_status(ST_UPDATED, PLACE_B, "update of the bucket copy");
    for (int n = 0; n < 8; n++)
      send_header(keys[4], 16'h0002);
    drain();
    learn_and_wait(OP_DELETE, 12, keys[4], 18'h0);
    expect_status(ST_DELETED, PLACE_B, "delete of the bucket copy");
    for (int n = 0; n < 8; n++)
      send_header(keys[4], 16'h0002);
    drain();
    learn_and_wait(OP_DELETE, 12, keys[4], 18'h0);
    expect_status(ST_DELETED, PLACE_STORE, "delete of the store copy");
    probe(keys[4], 16'h0002);
    configure(cfg);
    table_clear();

    // At five classes a key that is zero between the lengths of classes 0 and 4
    // has the same buckets and fingerprint in both, and only the length tells
    // the two entries apart. The offsets step through every bank of each side.
    if (CLASSES == 5)
      for (int offset = 0; offset < 4; offset++) begin
        target_a = {2'(offset), 8'($urandom)};
        target_b = {2'(offset), 8'($urandom)};
        for (int k = 0; k < 3; k++) begin
          keys[k] = key_math::steer_key(int'(cfg.length[0]), target_a, target_b, found);
          if (!found)
            fail("no key found for the chosen buckets");
        end
        learn_and_wait(OP_INSERT, int'(cfg.length[4]), keys[0], 18'h08000 + 18'(offset));
        expect_status(ST_INSERTED, PLACE_A, "class 4 key in bucket A");
        probe(keys[0], 16'h0001);
        probe(keys[0], 16'h0010);
        learn_and_wait(OP_INSERT, int'(cfg.length[0]), keys[0], 18'h08100 + 18'(offset));
        expect_status(ST_INSERTED, PLACE_B, "class 0 key beside its class 4 twin");
        probe(keys[0], 16'h0001);
        probe(keys[0], ALL_CLASSES);
        learn_and_wait(OP_INSERT, int'(cfg.length[0]), keys[1], 18'h08200 + 18'(offset));
        learn_and_wait(OP_INSERT, int'(cfg.length[4]), keys[2], 18'h08300 + 18'(offset));
        expect_status(ST_INSERTED, PLACE_B, "class 4 key in bucket B");
        probe(keys[2], 16'h0001);
        probe(keys[2], 16'h0010);
        learn_and_wait(OP_DELETE, int'(cfg.length[0]), keys[2], 18'h0);
        expect_status(ST_NOT_FOUND, PLACE_NONE, "delete of the class 0 twin of a class 4 key");
        learn_and_wait(OP_DELETE, int'(cfg.length[4]), keys[0], 18'h0);
        expect_status(ST_DELETED, PLACE_A, "delete of the class 4 key in bucket A");
        probe(keys[0], ALL_CLASSES);
        table_clear();
      end

    drain();
    check_registers();
    for (int s = 0; s < 6; s++)
      if (status_seen[s] == 0)
        fail($sformatf("no response with status %0d", s));
    $display("learn: %0d responses, longest %0d cycles", responses, learn_max_latency);
  endtask

  task automatic test_fill();
    config_t      cfg;
    logic [159:0] window;
    int           length;
    int           inserted;
    int           stored;
    cfg = make_config(4, 8, 12, 16, 20, 5'b11111);
    configure(cfg);
    inserted = 0;
    stored = 0;
    for (int n = 0; n < 4200; n++) begin
      window = key_math::random_window();
      length = random_used_length(cfg);
      learn_and_wait(OP_INSERT, length, window, 18'(n));
      if (last_response[31:28] == ST_FULL) begin
        stored = table_used();
        break;
      end
      key_window.push_back(window);
      key_length.push_back(length);
      inserted++;
    end
    if (stored == 0)
      fail("the table never reported FULL");
    $display("FIGURE fill_first_fail %0d", stored);
    if (stored < FILL_FLOOR)
      fail($sformatf("first FULL at %0d entries, below %0d", stored, FILL_FLOOR));
    check_counters();
    for (int n = 0; n < key_window.size(); n++) begin
      send_header(key_math::with_suffix(key_window[n], key_length[n]), 16'(1 << class_of_length(cfg, key_length[n])) | 16'($urandom));
      if (hdr_queue.size() > 64)
        wait_cycles(32);
    end
    drain();
    check_registers();
    if (model_count[COUNT_HIT] != 32'(inserted))
      fail($sformatf("%0d of %0d stored keys hit", model_count[COUNT_HIT], inserted));
  endtask

  // headers of one flow, one after the other; returns headers per cycle
  task automatic burst(logic [159:0] window, logic [15:0] mask, int count, output real rate);
    longint start;
    int     first;
    drain();
    start = cycle;
    first = header_accepts;
    for (int n = 0; n < count; n++)
      send_header(window, mask);
    drain();
    rate = real'(header_accepts - first) / real'(last_header_cycle - start);
  endtask

  // a window whose shortest enabled class puts bank A of class 0 in bank_a and
  // bank B in 4 + bank_b
  function automatic logic [159:0] banked_window(config_t cfg, int bank_a, int bank_b);
    logic [159:0] key;
    bit           found;
    int           length;
    length = int'(cfg.length[key_math::shortest_class(cfg)]);
    key = key_math::steer_key(length, {2'(bank_a), 8'($urandom)}, {2'(bank_b), 8'($urandom)}, found);
    if (!found)
      fail("no key found for the chosen banks");
    return key_math::with_suffix(key, length);
  endfunction

  // Three headers enter the router on consecutive cycles while a learn read
  // takes bank A of their class 0, so the first still waits for its class 4
  // probe when the third arrives and the third parks in the last slot. The
  // third header's banks are turned by shift, which puts its class shift probes
  // behind the class 0 and 4 probes of the first two.
  task automatic router_wave(config_t cfg, int bank_a, int bank_b, int shift, int lead, logic [17:0] handle);
    logic [159:0] first;
    logic [159:0] second;
    logic [159:0] third;
    int           guard;
    first = banked_window(cfg, bank_a, bank_b);
    second = banked_window(cfg, bank_a, bank_b);
    third = banked_window(cfg, (bank_a + 4 - shift) % 4, (bank_b + 4 - shift) % 4);
    drain();
    @(negedge clk);
    send_learn(OP_INSERT, int'(cfg.length[0]), first, handle);
    repeat (lead) @(negedge clk);
    send_header(first, ALL_CLASSES);
    send_header(second, ALL_CLASSES);
    send_header(third, ALL_CLASSES);
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((hdr_queue.size() != 0 || hdr_valid || ring_head != ring_tail) && guard < 200);
    if (guard >= 200)
      fail($sformatf("router wave with banks %0d and %0d turned by %0d: %0d headers without a result after 200 cycles",
                     bank_a, 4 + bank_b, shift, ring_tail - ring_head));
  endtask

  task automatic test_conflict();
    config_t      cfg;
    logic [159:0] flows [4];
    logic [159:0] window;
    probes_t      flow_probes;
    probes_t      key_probes;
    real          rate;
    real          worst_rate;
    logic [15:0]  pair;
    int           top;
    int           inserts;
    int           longest;
    longint       start;
    int           first;
    cfg = make_config(4, 8, 12, 16, 20, 5'b11111);
    configure(cfg);
    preload(64, cfg);
    top = CLASSES - 1;
    pair = 16'h0001 | (16'h0001 << top);
    for (int f = 0; f < 4; f++) begin
      flows[f] = key_math::random_window();
      learn_and_wait(OP_INSERT, int'(cfg.length[top]), flows[f], 18'h10000 + 18'(f));
      learn_and_wait(OP_INSERT, int'(cfg.length[0]), flows[f], 18'h18000 + 18'(f));
      if (f < 2)
        learn_and_wait(OP_INSERT, 8, flows[f], 18'h20000 + 18'(f));
      flow_probes = key_math::make_probes(flows[f], ALL_CLASSES, cfg);
      $display("conflict: flow %0d, class 0 in banks %0d and %0d, class %0d in banks %0d and %0d", f,
               flow_probes[0].bank_a, flow_probes[0].bank_b, top, flow_probes[top].bank_a, flow_probes[top].bank_b);
      if (CLASSES == 5 && (flow_probes[0].bank_a != flow_probes[top].bank_a || flow_probes[0].bank_b != flow_probes[top].bank_b))
        fail("classes 0 and 4 of a flow do not share a bank on each side");
    end

    // mixed headers back to back
    for (int n = 0; n < 400; n++)
      send_header(traffic_window(60), traffic_mask());
    measure_rate(20, 300, rate);
    drain();
    $display("conflict: mixed headers at %0.3f per cycle", rate);

    // one flow repeated, with every class and with classes 0 and 4 alone
    worst_rate = 1.0;
    for (int f = 0; f < 4; f++) begin
      burst(flows[f], ALL_CLASSES, 100, rate);
      $display("conflict: flow %0d burst at %0.3f headers per cycle", f, rate);
      worst_rate = (rate < worst_rate) ? rate : worst_rate;
      burst(flows[f], pair, 100, rate);
      $display("conflict: flow %0d burst of classes 0 and %0d at %0.3f headers per cycle", f, top, rate);
      worst_rate = (rate < worst_rate) ? rate : worst_rate;
    end
    $display("FIGURE burst_mpps %0.1f", worst_rate * CLOCK_MHZ);
    if (worst_rate * CLOCK_MHZ < required_mpps)
      fail($sformatf("one-flow bursts reach %0.1f Mpps, below %0.1f", worst_rate * CLOCK_MHZ, required_mpps));

    // Inserts that share the flow's shortest key land in banks that the burst keeps
    // busy, at five classes in the two banks that classes 0 and 4 share.
    flow_probes = key_math::make_probes(flows[0], ALL_CLASSES, cfg);
    for (int n = 0; n < 600; n++)
      send_header(flows[0], ALL_CLASSES);
    wait_cycles(20);
    inserts = 0;
    longest = 0;
    start = cycle;
    first = header_accepts;
    for (int k = 0; k < 12; k++) begin
      window = key_math::with_suffix(flows[0], int'(cfg.length[0]));
      key_probes = key_math::make_probes(window, 16'h0001 << top, cfg);
      if ((probe_banks(key_probes) & ~probe_banks(flow_probes)) != 0 ||
          (CLASSES == 5 && (key_probes[top].bank_a != flow_probes[0].bank_a || key_probes[top].bank_b != flow_probes[0].bank_b)))
        fail("insert steered away from the busy banks");
      send_learn(OP_INSERT, int'(cfg.length[top]), window, 18'h30000 + 18'(k));
      wait_learn_done();
      if (hdr_queue.size() == 0)
        fail("the burst ended before the inserts");
      inserts++;
      longest = (last_learn_latency > longest) ? last_learn_latency : longest;
    end
    rate = real'(header_accepts - first) / real'(cycle - start);
    drain();
    $display("FIGURE busy_learn_cycles %0d", longest);
    $display("FIGURE burst_learn_mpps %0.1f", rate * CLOCK_MHZ);
    $display("conflict: %0d inserts into busy banks, longest %0d cycles", inserts, longest);
    if (longest > LEARN_LIMIT)
      fail("learn operation exceeded its limit under header load");
    if (rate * CLOCK_MHZ < required_mpps)
      fail($sformatf("a one-flow burst beside back-to-back inserts reaches %0.1f Mpps, below %0.1f", rate * CLOCK_MHZ, required_mpps));
    // the router's three slots full under bank conflicts, every class and bank in the last
    for (int lead = 0; lead < 2; lead++)
      for (int bank = 0; bank < 4; bank++)
        for (int shift = 0; shift < 4; shift++)
          router_wave(cfg, bank, (bank + lead) % 4, shift, lead, 18'h31000 + 18'(16 * bank + shift));
    drain();

    reg_check(REG_CONFLICT);
    if (conflict_floor == 0)
      fail("CONFLICT_COUNT stayed 0 under back-to-back headers");
    check_registers();
  endtask

  task automatic random_traffic(int span, int hit_percent, int learn_percent, config_t cfg);
    logic [159:0] window;
    int           n;
    int           length;
    for (int t = 0; t < span; t++) begin
      @(posedge clk);
      if (hdr_queue.size() < 4)
        send_header(traffic_window(hit_percent), traffic_mask());
      if (lrn_queue.size() == 0 && chance(learn_percent)) begin
        n = key_window.size() == 0 ? 0 : $urandom_range(key_window.size() - 1);
        case ($urandom_range(9))
          0, 1, 2, 3: begin
            window = key_math::random_window();
            length = random_used_length(cfg);
            send_learn(OP_INSERT, length, window, 18'($urandom));
            key_window.push_back(window);
            key_length.push_back(length);
          end
          4: if (key_window.size() != 0)
               send_learn(OP_INSERT, key_length[n], key_math::with_suffix(key_window[n], key_length[n]), 18'($urandom));
          5, 6: if (key_window.size() != 0)
               send_learn(OP_DELETE, key_length[n], key_math::with_suffix(key_window[n], key_length[n]), 18'($urandom));
          7: send_learn(OP_DELETE, random_used_length(cfg), key_math::random_window(), 18'($urandom));
          8: send_learn(4'($urandom), $urandom_range(31), key_math::random_window(), 18'($urandom));
          default: send_learn(OP_INSERT, $urandom_range(31), key_math::random_window(), 18'($urandom));
        endcase
      end
    end
  endtask

  task automatic test_backpressure();
    config_t cfg;
    cfg = make_config(5, 9, 13, 17, 19, 5'b11111);
    configure(cfg);
    preload(60, cfg);

    // results held back, then released
    res_percent = 0;
    for (int n = 0; n < 200; n++)
      send_header(traffic_window(60), traffic_mask());
    wait_cycles(300);
    $display("backpressure: %0d of 200 headers accepted with res_ready low", 200 - hdr_queue.size());
    res_percent = 100;
    drain();

    // responses held back
    lrsp_percent = 0;
    send_learn(OP_INSERT, 9, key_math::random_window(), 18'h1234);
    for (int n = 0; n < 60; n++)
      send_header(traffic_window(60), traffic_mask());
    wait_cycles(120);
    lrsp_percent = 100;
    drain();

    // both toggled at random
    res_percent = 50;
    lrsp_percent = 50;
    random_traffic(1500, 60, 8, cfg);
    res_percent = 15;
    lrsp_percent = 80;
    random_traffic(800, 60, 8, cfg);
    res_percent = 90;
    lrsp_percent = 20;
    random_traffic(800, 60, 8, cfg);
    res_percent = 100;
    lrsp_percent = 100;
    drain();
    check_registers();
    $display("backpressure: %0d results, %0d responses", results, responses);
  endtask

  task automatic test_config();
    config_t      cfg_a;
    config_t      cfg_b;
    config_t      cfg_c;
    logic [159:0] windows [12];
    logic [31:0]  value;
    int           clears_before;
    config_t      cfg_long;
    config_t      cfg_short;
    cfg_a = make_config(4, 8, 12, 16, 20, 5'b11111);
    cfg_b = make_config(4, 8, 16, 12, 20, 5'b11111);
    cfg_c = make_config(4, 8, 16, 12, 20, 5'b10111);
    configure(cfg_a);
    for (int w = 0; w < 12; w++) begin
      windows[w] = key_math::random_window();
      for (int k = 0; k < CLASSES; k++)
        send_learn(OP_INSERT, 4 * (k + 1), windows[w], 18'h01000 + 18'(16 * w + k));
    end
    wait_learn_done();
    configure(cfg_b);
    for (int w = 0; w < 12; w++) begin
      send_learn(OP_INSERT, 16, windows[w], 18'h02000 + 18'(16 * w + 2));
      send_learn(OP_INSERT, 12, windows[w], 18'h02000 + 18'(16 * w + 3));
    end
    wait_learn_done();

    // rewrites while headers are in flight; results from a header accepted between
    // the address phase and three core cycles after completion may use either configuration
    for (int n = 0; n < 1500; n++)
      send_header(key_math::with_suffix(windows[n % 12], 16), (n % 5 == 0) ? 16'($urandom) : ALL_CLASSES);
    for (int k = 0; k < 3; k++) begin
      configure(cfg_a);
      reg_write(REG_CLASS + 12'd12, class_value(cfg_c, 3));
      configure(cfg_b);
      reg_write(REG_CLASS + 12'd0, class_value(make_config(4, 8, 16, 12, 20, 5'b11110), 0));
      reg_write(REG_CLASS + 12'd0, class_value(cfg_b, 0));
    end
    drain();
    check_registers();

    // table clear with headers and a learn request waiting
    configure(cfg_a);
    for (int n = 0; n < 500; n++)
      send_header(key_math::with_suffix(windows[n % 12], 16), ALL_CLASSES);
    wait_cycles(30);
    clears_before = clears_seen;
    reg_write(REG_CTRL, 32'h1);
    send_learn(OP_INSERT, 8, windows[0], 18'h3ABCD);
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      fail($sformatf("CTRL reads %h just after TABLE_CLEAR", value));
    for (int n = 0; n < 40 && value[0]; n++)
      reg_read(REG_CTRL, value);
    if (value != 32'h0)
      fail($sformatf("CTRL reads %h long after TABLE_CLEAR", value));
    drain();
    if (clears_seen != clears_before + 1)
      fail("no table clear seen at the ports after TABLE_CLEAR");
    for (int w = 0; w < 12; w++)
      send_header(windows[w], ALL_CLASSES);
    drain();
    check_counters();

    // counter clear
    reg_write(REG_CTRL, 32'h2);
    check_registers();
    for (int w = 0; w < 12; w++)
      send_header(windows[w], ALL_CLASSES);
    drain();
    check_registers();

    // Classes enabled with lengths of 21 to 31 are never probed, so headers that
    // select only them take no bank cycle and cannot lose one to learn accesses.
    cfg_long = make_config(8, 25, 21, 31, 30, 5'b11111);
    configure(cfg_long);
    table_clear();
    reg_write(REG_CTRL, 32'h2);
    expect_no_contention = 1'b1;
    for (int w = 0; w < 12; w++)
      windows[w] = key_math::random_window();
    fork
      for (int n = 0; n < 1200; n++)
        send_header(windows[n % 3], ALL_CLASSES & ~16'h0001);
      begin
        wait_cycles(40);
        for (int w = 0; w < 12; w++)
          learn_and_wait(OP_INSERT, 8, windows[w], 18'h05000 + 18'(w));
      end
    join
    drain();
    check_counters();
    learn_and_wait(OP_INSERT, 25, windows[0], 18'h05100);
    expect_status(ST_BAD_REQUEST, PLACE_NONE, "insert at an enabled length above 20");
    learn_and_wait(OP_INSERT, 21, windows[1], 18'h05101);
    expect_status(ST_BAD_REQUEST, PLACE_NONE, "insert at an enabled length of 21");
    for (int w = 0; w < 12; w++) begin
      probe(windows[w], ALL_CLASSES);
      probe(windows[w], ALL_CLASSES & ~16'h0001);
    end
    check_counters();
    expect_no_contention = 1'b0;

    // entries learned beside the long classes are found without them
    cfg_short = cfg_long;
    cfg_short.enable = '0;
    cfg_short.enable[0] = 1'b1;
    configure(cfg_short);
    for (int w = 0; w < 12; w++)
      probe(windows[w], ALL_CLASSES);
    check_registers();
  endtask

  // a core reset shorter than one hclk period, starting during the address phase
  task automatic short_reset_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                                    output bit error, output logic [31:0] rdata);
    int waits;
    bus_edge();
    fork
      ahb_access(write, addr, wdata, 3'd2, 2'd2, 1'b0, rdata, error, waits);
      begin
        #(2.0 - BUS_SKEW_NS);
        rst_n = 1'b0;
        #3.0;
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_core_reset();
    config_t      cfg;
    logic [159:0] stored [16];
    logic [31:0]  value;
    logic [31:0]  hits;
    bit           error;
    int           waits;
    cfg = make_config(6, 10, 14, 18, 20, 5'b11111);
    configure(cfg);

    // the table starts empty
    for (int n = 0; n < 20; n++)
      send_header(key_math::random_window(), ALL_CLASSES);
    for (int k = 0; k < 16; k++) begin
      stored[k] = key_math::random_window();
      send_learn(OP_INSERT, int'(cfg.length[k % CLASSES]), stored[k], 18'h00100 + 18'(k));
    end
    drain();
    if (status_seen[ST_INSERTED] != 16)
      fail("inserts right after reset did not all report INSERTED");
    for (int k = 0; k < 16; k++)
      send_header(stored[k], ALL_CLASSES);
    drain();
    check_registers();

    // core reset in mid-traffic
    for (int n = 0; n < 300; n++)
      send_header(traffic_window(50), ALL_CLASSES);
    send_learn(OP_INSERT, 6, key_math::random_window(), 18'h00200);
    wait_cycles(100 + $urandom_range(40));
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(6);
    send_learn(OP_INSERT, 6, stored[0], 18'h00201);
    wait_cycles(20);
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
    if (error || !value[0])
      fail($sformatf("STATUS reads %h during the core reset", value));
    ahb_access(1'b0, REG_CTRL, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
    if (!error || waits != 1)
      fail($sformatf("CTRL read during the core reset: error %0d after %0d wait states", error, waits));
    ahb_access(1'b1, REG_CLASS, 32'h104, 3'd2, 2'd2, 1'b1, value, error, waits);
    if (!error || waits != 1)
      fail($sformatf("CLASS write during the core reset: error %0d after %0d wait states", error, waits));
    wait_cycles(20);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    wait_ready();
    wait_core_up();
    drain();
    check_registers();
    configure(cfg);
    for (int k = 0; k < 16; k++)
      send_header(stored[k], ALL_CLASSES);
    drain();
    learn_and_wait(OP_INSERT, 6, stored[0], 18'h00300);
    expect_status(ST_INSERTED, PLACE_A, "insert after reset");
    probe(stored[0], ALL_CLASSES);
    check_registers();

    // short reset during a pending write
    short_reset_access(1'b1, REG_CLASS + 12'd8, 32'h0000_0107, error, value);
    model_core_reset();
    wait_ready();
    wait_core_up();
    reg_read(REG_CLASS + 12'd8, value);
    $display("core_reset: short reset during a write gave %s, CLASS 2 reads %h", error ? "ERROR" : "OKAY", value);
    if (error ? value != 32'h0 : value != 32'h0000_0107)
      fail("the write's response and the register state disagree after a short core reset");
    if (!error)
      cfg_now.length[2] = 5'd7;
    if (!error)
      cfg_now.enable[2] = 1'b1;
    check_registers();

    // short reset during a counter read
    configure(cfg);
    learn_and_wait(OP_INSERT, 10, stored[1], 18'h00400);
    for (int n = 0; n < 5; n++)
      send_header(stored[1], ALL_CLASSES);
    drain();
    hits = model_count[COUNT_HIT];
    short_reset_access(1'b0, REG_HIT, 32'h0, error, value);
    model_core_reset();
    $display("core_reset: short reset during a counter read gave %s, %0d", error ? "ERROR" : "OKAY", value);
    if (!error && value != hits)
      fail($sformatf("HIT_COUNT read OKAY with %0d across a short core reset, held %0d", value, hits));
    wait_ready();
    wait_core_up();
    check_registers();
    configure(cfg);
    probe(stored[1], ALL_CLASSES);
    check_registers();
  endtask

  // the wait states that the settle count adds to a core-domain transfer
  // whose address phase falls on the given edge after a fabric reset
  function automatic int settle_waits(int release_edge);
    return (release_edge < FABRIC_SETTLE) ? FABRIC_SETTLE - release_edge : 0;
  endfunction

  task automatic check_settle(string step, int release_edge, int waits, int settled_waits);
    if (waits != settled_waits + settle_waits(release_edge))
      fail($sformatf("%s: %0d wait states with the address phase on edge %0d after the fabric reset, expected %0d",
                     step, waits, release_edge, settled_waits + settle_waits(release_edge)));
  endtask

  task automatic test_fabric_reset();
    config_t     cfg;
    logic [31:0] value;
    bit          error;
    int          waits;
    int          settled_waits;
    cfg = make_config(6, 10, 14, 0, 0, 5'b00111);
    configure(cfg);
    preload(40, cfg);
    for (int n = 0; n < 600; n++)
      send_header(traffic_window(60), traffic_mask());
    for (int k = 0; k < 4; k++)
      send_learn(OP_INSERT, random_used_length(cfg), key_math::random_window(), 18'h00500 + 18'(k));

    // wait states of a core-domain transfer long after the fabric reset
    ahb_access(1'b0, REG_CLASS + 12'd4, 32'h0, 3'd2, 2'd2, 1'b1, value, error, settled_waits);
    if (error || value != class_value(cfg_now, 1))
      fail($sformatf("read of CLASS 1 gave %h, error %0d", value, error));
    check_waits(REG_CLASS, settled_waits);
    $display("fabric_reset: a core-domain transfer takes %0d wait states", settled_waits);
    wait_cycles(60);
    bus_edge();
    hresetn = 1'b0;
    repeat (6) bus_edge();

    // address phase in the first cycle after the release
    hresetn = 1'b1;
    cfg_old = cfg_now;
    cfg_now.length[3] = 5'd7;
    cfg_hold = 1'b1;
    ahb_access(1'b1, REG_CLASS + 12'd12, 32'h0000_0007, 3'd2, 2'd2, 1'b0, value, error, waits);
    cfg_hold = 1'b0;
    cfg_until = cycle + 3;
    if (error)
      fail("write in the first cycle after the fabric reset answered ERROR");
    check_settle("write in mid-traffic", 1, waits, settled_waits);
    reg_check(REG_CLASS + 12'd12);
    reg_check(REG_ID);
    for (int c = 0; c < CLASSES; c++)
      reg_check(REG_CLASS + 12'(4 * c));

    // a second fabric reset with the core idle, then a read at once
    drain();
    bus_edge();
    hresetn = 1'b0;
    repeat (3) bus_edge();
    hresetn = 1'b1;
    ahb_access(1'b0, REG_CLASS + 12'd4, 32'h0, 3'd2, 2'd2, 1'b0, value, error, waits);
    if (error || value != class_value(cfg_now, 1))
      fail($sformatf("read in the first cycle after the fabric reset gave %h, error %0d", value, error));
    check_settle("read with the core idle", 1, waits, settled_waits);

    // an ID read answers at once, and a core-domain read two edges later waits less
    for (int release_edge = 3; release_edge <= FABRIC_SETTLE + 1; release_edge++) begin
      bus_edge();
      hresetn = 1'b0;
      repeat (2) bus_edge();
      hresetn = 1'b1;
      repeat (release_edge - 3) bus_edge();
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, 2'd2, 1'b0, value, error, waits);
      if (error || waits != 0 || value != ID_VALUE)
        fail($sformatf("ID read on edge %0d after the fabric reset gave %h, error %0d, %0d wait states",
                       release_edge - 2, value, error, waits));
      ahb_access(1'b0, REG_CLASS + 12'd8, 32'h0, 3'd2, 2'd2, 1'b0, value, error, waits);
      if (error || value != class_value(cfg_now, 2))
        fail($sformatf("read on edge %0d after the fabric reset gave %h, error %0d", release_edge, value, error));
      check_settle("read after an ID read", release_edge, waits, settled_waits);
    end

    for (int n = 0; n < 100; n++)
      send_header(traffic_window(60), ALL_CLASSES);
    drain();
    check_registers();
  endtask

  // two core-domain reads, the second with its address phase in the last cycle of the first
  task automatic pipelined_reads(logic [11:0] first, logic [11:0] second, output logic [31:0] first_data,
                                 output logic [31:0] second_data, output int first_waits, output int second_waits);
    bus_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = first;
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    first_waits = 0;
    while (!ahb_hreadyout && first_waits < 200) begin
      first_waits++;
      bus_edge();
    end
    first_data = ahb_hrdata;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = second;
    bus_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    second_waits = 0;
    while (!ahb_hreadyout && second_waits < 200) begin
      second_waits++;
      bus_edge();
    end
    second_data = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("read of %h straight after %h answered ERROR", second, first));
    bus_edge();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] second_value;
    bit          error;
    int          waits;
    int          second_waits;
    logic [11:0] unlisted [7];

    // reset values
    for (int c = 0; c < CLASSES; c++)
      reg_check(REG_CLASS + 12'(4 * c));
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_CTRL);
    check_counters();

    // writable registers
    for (int c = 0; c < CLASSES; c++)
      reg_write(REG_CLASS + 12'(4 * c), 32'(100 * c + 5) & 32'h11F);
    for (int c = 0; c < CLASSES; c++)
      reg_check(REG_CLASS + 12'(4 * c));
    configure(make_config(3, 7, 11, 19, 15, 5'b11111));
    check_registers();

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_USED; addr += 4)
      reg_write(addr, 32'h1234_5678);
    check_registers();

    // size, alignment and address errors, with no effect
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_access(1'b1, REG_CLASS, 32'h0000_0001, 3'(size), 2'd2, 1'b1, value, error, waits);
        if (!error || waits != 1)
          fail($sformatf("write of size %0d: error %0d after %0d wait states", size, error, waits));
        ahb_access(1'b0, REG_ID, 32'h0, 3'(size), 2'd2, 1'b1, value, error, waits);
        if (!error || waits != 1)
          fail($sformatf("read of size %0d: error %0d after %0d wait states", size, error, waits));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b1, REG_CLASS + 12'(offset), 32'h0000_0001, 3'd2, 2'd2, 1'b1, value, error, waits);
      if (!error || waits != 1)
        fail($sformatf("unaligned write at offset %0d: error %0d", offset, error));
      ahb_access(1'b0, REG_ID + 12'(offset), 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
      if (!error || waits != 1)
        fail($sformatf("unaligned read at offset %0d: error %0d", offset, error));
    end
    unlisted = '{12'h00C, REG_CLASS + 12'(4 * CLASSES), 12'h03C, 12'h058, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[k]) begin
      ahb_access(1'b1, unlisted[k], 32'hFFFF_FFFF, 3'd2, 2'd2, 1'b1, value, error, waits);
      if (!error || waits != 1)
        fail($sformatf("write to unlisted %h: error %0d after %0d wait states", unlisted[k], error, waits));
      ahb_access(1'b0, unlisted[k], 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
      if (!error || waits != 1)
        fail($sformatf("read of unlisted %h: error %0d after %0d wait states", unlisted[k], error, waits));
    end
    check_registers();

    // a sequential transfer is taken as a single one
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, 2'd3, 1'b1, value, error, waits);
    if (error || value != ID_VALUE)
      fail("sequential read of ID");
    ahb_access(1'b0, REG_CLASS + 12'd4, 32'h0, 3'd2, 2'd3, 1'b1, value, error, waits);
    if (error || value != class_value(cfg_now, 1))
      fail("sequential read of CLASS 1");
    check_waits(REG_CLASS, waits);

    // idle and busy transfers are not transfers
    ahb_access(1'b1, REG_CLASS, 32'h0000_0002, 3'd2, 2'd0, 1'b1, value, error, waits);
    if (error || waits != 0)
      fail("idle transfer was answered");
    ahb_access(1'b1, REG_CLASS, 32'h0000_0002, 3'd2, 2'd1, 1'b1, value, error, waits);
    if (error || waits != 0)
      fail("busy transfer was answered");
    check_registers();

    // a request waits for the acknowledge of the one before to be seen low
    pipelined_reads(REG_CLASS, REG_CLASS + 12'd4, value, second_value, waits, second_waits);
    if (waits != CORE_WAITS || second_waits != CORE_WAITS + 1)
      fail($sformatf("back-to-back reads of CLASS 0 and 1 after %0d and %0d wait states, expected %0d and %0d",
                     waits, second_waits, CORE_WAITS, CORE_WAITS + 1));
    if (value != class_value(cfg_now, 0) || second_value != class_value(cfg_now, 1))
      fail($sformatf("back-to-back reads of CLASS 0 and 1 gave %h and %h", value, second_value));

    // read data held through writes, errors and idle cycles at the fabric registers
    reg_check(REG_CLASS + 12'd4);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, 2'd0, 1'b1, value, error, waits);
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd1, 2'd2, 1'b1, value, error, waits);
    reg_check(REG_HIT);
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, 2'd1, 1'b1, value, error, waits);
    repeat (8) @(posedge hclk);

    // counters through traffic
    preload(20, cfg_now);
    for (int n = 0; n < 200; n++)
      send_header(traffic_window(50), traffic_mask());
    for (int n = 0; n < 6; n++)
      reg_check(REG_HIT + 12'(4 * (n % 2)));
    drain();
    check_registers();
    reg_write(REG_CTRL, 32'h2);
    check_registers();
  endtask

  task automatic test_random();
    config_t     cfg;
    int          length;
    bit          taken [21];
    logic [11:0] addr;
    for (int i = 0; i <= 20; i++)
      taken[i] = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      do
        length = $urandom_range(20, 1);
      while (taken[length]);
      taken[length] = 1'b1;
      cfg.length[c] = 5'(length);
      cfg.enable[c] = chance(85);
    end
    if (cfg.enable == 0)
      cfg.enable[$urandom_range(CLASSES - 1)] = 1'b1;
    $display("random: seed %0d, lengths %p, enables %b", seed, cfg.length, cfg.enable);
    configure(cfg);
    preload(80, cfg);
    fork
      begin
        res_percent = 100;
        lrsp_percent = 100;
        random_traffic(1200, 60, 10, cfg);
        res_percent = 70;
        lrsp_percent = 60;
        random_traffic(1200, 60, 10, cfg);
        res_percent = 30;
        lrsp_percent = 90;
        random_traffic(1200, 50, 10, cfg);
        res_percent = 100;
        lrsp_percent = 100;
      end
      begin
        for (int n = 0; n < 14; n++) begin
          case ($urandom_range(3))
            0: addr = REG_HIT + 12'(4 * $urandom_range(5));
            1: addr = REG_CLASS + 12'(4 * $urandom_range(CLASSES - 1));
            2: addr = REG_ID;
            default: addr = REG_STATUS;
          endcase
          reg_check(addr);
          repeat ($urandom_range(20, 5)) @(posedge hclk);
        end
      end
    join
    drain();
    check_registers();
    $display("random: %0d results, %0d responses", results, responses);
  endtask

  // Learn requests follow one another as fast as the learn port takes them, and
  // the rate is measured over a span of saturating headers.
  task automatic test_workload();
    config_t cfg;
    real     rate;
    longint  access_start;
    int      span;
    real     share;
    cfg = make_config(4, 8, 12, 16, 20, 5'b11111);
    configure(cfg);
    preload(300, cfg);
    span = 4000;
    fork
      begin
        for (int t = 0; t < span + 400; t++) begin
          @(posedge clk);
          while (hdr_queue.size() < 8)
            send_header(traffic_window(70), ALL_CLASSES);
          if (lrn_queue.size() == 0)
            send_learn(chance(80) ? OP_INSERT : OP_DELETE, random_used_length(cfg), key_math::random_window(), 18'($urandom));
        end
      end
      begin
        wait_cycles(200);
        access_start = learn_access_total;
        measure_rate(0, span, rate);
        share = 100.0 * real'(learn_access_total - access_start) / (8.0 * real'(span));
      end
    join
    drain();
    $display("FIGURE mpps %0.1f", rate * CLOCK_MHZ);
    $display("FIGURE learn_share_pct %0.2f", share);
    $display("workload: %0.3f headers per cycle at %0d classes, required %0.1f Mpps, hit share %0.1f%%", rate, CLASSES,
             required_mpps, 100.0 * real'(model_count[COUNT_HIT]) / real'(model_count[COUNT_HIT] + model_count[COUNT_MISS]));
    if (rate * CLOCK_MHZ < required_mpps)
      fail($sformatf("sustained rate %0.1f Mpps, below %0.1f", rate * CLOCK_MHZ, required_mpps));
    if (share >= 5.0)
      fail("learn traffic took 5% of bank cycles or more");
    if (share < LEARN_SHARE_FLOOR)
      fail($sformatf("learn traffic took %0.2f%% of bank cycles, too little to load the banks", share));
    check_registers();
  endtask

  // watchdog

  initial begin
    int limit_us;
    limit_us = 60;
    if ($test$plusargs("test=fill"))
      limit_us = 200;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

  initial begin
    int  latency;
    real rate;
    clear_table();
    for (int i = 0; i < 6; i++) begin
      model_count[i] = '0;
      learn_effect[i] = 0;
    end
    for (int s = 0; s < 16; s++)
      status_seen[s] = 0;
    check_crc();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lookup";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // +max_latency and +min_mpps can tighten the limits, never relax them
    if ($value$plusargs("max_latency=%d", latency) && latency < LATENCY_LIMIT)
      latency_limit = latency;
    if ($value$plusargs("min_mpps=%f", rate) && rate > REQUIRED_MPPS)
      required_mpps = rate;
    void'($urandom(seed));
    start_up();
    case (test_name)
      "lookup": test_lookup();
      "learn": test_learn();
      "fill": test_fill();
      "conflict": test_conflict();
      "backpressure": test_backpressure();
      "config": test_config();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "random": test_random();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("%s: %0d headers, %0d results, %0d learn responses, %0d cycles",
             test_name, header_accepts, results, responses, cycle);
    if (timed_results != 0) begin
      $display("%s: %0d results without conflict, longest %0d cycles", test_name, timed_results, result_max_latency);
      $display("FIGURE latency_cycles %0d", result_max_latency);
    end
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
