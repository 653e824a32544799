module cid_matcher #(
  parameter int CLASSES = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [191:0] hdr_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [39:0]  res_data,

  input  logic         lrn_valid,
  output logic         lrn_ready,
  input  logic [191:0] lrn_data,

  output logic         lrsp_valid,
  input  logic         lrsp_ready,
  output logic [31:0]  lrsp_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // core reset
  logic rst;

  cidm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // registers and counters
  logic [CLASSES-1:0][4:0] cfg_length;
  logic [CLASSES-1:0]      cfg_enable;
  logic                    clear_request;
  logic                    clear_busy;
  logic                    event_hit;
  logic                    event_miss;
  logic                    event_conflict;
  logic                    event_overflow;
  logic                    event_fail;
  logic [4:0]              store_used;

  cidm_control #(.CLASSES(CLASSES)) u_control (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .rst            (rst),
    .cfg_length     (cfg_length),
    .cfg_enable     (cfg_enable),
    .clear_request  (clear_request),
    .clear_busy     (clear_busy),
    .event_hit      (event_hit),
    .event_miss     (event_miss),
    .event_conflict (event_conflict),
    .event_overflow (event_overflow),
    .event_fail     (event_fail),
    .store_used     (store_used)
  );

  // table clear
  logic       block;
  logic       header_idle;
  logic       learn_idle;
  logic       clear_write;
  logic [7:0] clear_row;
  logic       store_clear;

  cidm_clear u_clear (
    .clk           (clk),
    .rst           (rst),
    .clear_request (clear_request),
    .header_idle   (header_idle),
    .learn_idle    (learn_idle),
    .clear_busy    (clear_busy),
    .block         (block),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .store_clear   (store_clear)
  );

  // header input
  logic                    header_valid;
  logic [2:0]              header_sequence;
  logic [159:0]            header_window;
  logic [CLASSES-1:0]      header_mask;
  logic [15:0]             header_tag;
  logic [CLASSES-1:0][4:0] header_length;
  logic [CLASSES-1:0]      header_enable;
  logic [3:0]              router_release;
  logic                    resolver_release;

  cidm_input #(.CLASSES(CLASSES)) u_input (
    .clk              (clk),
    .rst              (rst),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .cfg_length       (cfg_length),
    .cfg_enable       (cfg_enable),
    .block            (block),
    .router_release   (router_release),
    .resolver_release (resolver_release),
    .header_valid     (header_valid),
    .header_sequence  (header_sequence),
    .header_window    (header_window),
    .header_mask      (header_mask),
    .header_tag       (header_tag),
    .header_length    (header_length),
    .header_enable    (header_enable),
    .idle             (header_idle)
  );

  // hash
  logic                     hash_valid;
  logic [CLASSES-1:0]       hash_probe;
  logic [CLASSES-1:0][4:0]  hash_length;
  logic [CLASSES-1:0][7:0]  hash_row_a;
  logic [CLASSES-1:0][7:0]  hash_row_b;
  logic [CLASSES-1:0][1:0]  hash_bank_a;
  logic [CLASSES-1:0][1:0]  hash_bank_b;
  logic [CLASSES-1:0][39:0] hash_fingerprint;

  cidm_hash #(.CLASSES(CLASSES)) u_hash (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (header_valid),
    .in_window       (header_window),
    .in_mask         (header_mask),
    .in_length       (header_length),
    .in_enable       (header_enable),
    .out_valid       (hash_valid),
    .out_probe       (hash_probe),
    .out_length      (hash_length),
    .out_row_a       (hash_row_a),
    .out_row_b       (hash_row_b),
    .out_bank_a      (hash_bank_a),
    .out_bank_b      (hash_bank_b),
    .out_fingerprint (hash_fingerprint)
  );

  // probe router
  logic                     search_valid;
  logic [2:0]               search_sequence;
  logic [CLASSES-1:0]       search_probe;
  logic [CLASSES-1:0][4:0]  search_length;
  logic [CLASSES-1:0][39:0] search_fingerprint;
  logic                     bank_request_valid;
  logic [2:0]               bank_request_bank;
  logic [7:0]               bank_request_row;
  logic                     bank_request_write;
  logic [127:0]             bank_request_data;
  logic                     bank_read_valid;
  logic [127:0]             bank_read_data;
  logic                     bank_write_done;
  logic [7:0]               request_valid;
  logic [7:0]               request_learn;
  logic [7:0]               request_write;
  logic [7:0][7:0]          request_row;
  logic [7:0][39:0]         request_fingerprint;
  logic [7:0][4:0]          request_length;
  logic [7:0][2:0]          request_sequence;
  logic [7:0][2:0]          request_class;
  logic [127:0]             write_data;
  logic [7:0]               learn_read_valid;
  logic [7:0][127:0]        learn_read_data;
  logic [7:0]               write_done;

  cidm_router #(.CLASSES(CLASSES)) u_router (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .header_valid        (hash_valid),
    .header_probe        (hash_probe),
    .header_length       (hash_length),
    .header_row_a        (hash_row_a),
    .header_row_b        (hash_row_b),
    .header_bank_a       (hash_bank_a),
    .header_bank_b       (hash_bank_b),
    .header_fingerprint  (hash_fingerprint),
    .search_valid        (search_valid),
    .search_sequence     (search_sequence),
    .search_probe        (search_probe),
    .search_length       (search_length),
    .search_fingerprint  (search_fingerprint),
    .learn_request_valid (bank_request_valid),
    .learn_request_bank  (bank_request_bank),
    .learn_request_row   (bank_request_row),
    .learn_request_write (bank_request_write),
    .learn_request_data  (bank_request_data),
    .learn_read_valid    (bank_read_valid),
    .learn_read_data     (bank_read_data),
    .learn_write_done    (bank_write_done),
    .request_valid       (request_valid),
    .request_learn       (request_learn),
    .request_write       (request_write),
    .request_row         (request_row),
    .request_fingerprint (request_fingerprint),
    .request_length      (request_length),
    .request_sequence    (request_sequence),
    .request_class       (request_class),
    .write_data          (write_data),
    .bank_read_valid     (learn_read_valid),
    .bank_read_data      (learn_read_data),
    .bank_write_done     (write_done),
    .released            (router_release),
    .event_conflict      (event_conflict)
  );

  // banks, A side 0 to 3 and B side 4 to 7
  logic [7:0]       result_valid;
  logic [7:0][2:0]  result_sequence;
  logic [7:0][2:0]  result_class;
  logic [7:0]       result_hit;
  logic [7:0][17:0] result_handle;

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
      .result_valid        (result_valid[b]),
      .result_sequence     (result_sequence[b]),
      .result_class        (result_class[b]),
      .result_hit          (result_hit[b]),
      .result_handle       (result_handle[b]),
      .learn_read_valid    (learn_read_valid[b]),
      .learn_read_data     (learn_read_data[b]),
      .write_done          (write_done[b])
    );
  end

  // overflow store
  logic                     found_valid;
  logic [2:0]               found_sequence;
  logic [CLASSES-1:0]       found_hit;
  logic [CLASSES-1:0][17:0] found_handle;
  logic                     lookup_valid;
  logic [4:0]               lookup_length;
  logic [39:0]              lookup_fingerprint;
  logic                     lookup_done;
  logic                     lookup_hit;
  logic [3:0]               lookup_index;
  logic [17:0]              lookup_handle;
  logic                     free_found;
  logic [3:0]               free_index;
  logic                     store_write_valid;
  logic [3:0]               store_write_index;
  logic [63:0]              store_write_entry;

  cidm_store #(.CLASSES(CLASSES)) u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (store_clear),
    .search_valid       (search_valid),
    .search_sequence    (search_sequence),
    .search_probe       (search_probe),
    .search_length      (search_length),
    .search_fingerprint (search_fingerprint),
    .found_valid        (found_valid),
    .found_sequence     (found_sequence),
    .found_hit          (found_hit),
    .found_handle       (found_handle),
    .lookup_valid       (lookup_valid),
    .lookup_length      (lookup_length),
    .lookup_fingerprint (lookup_fingerprint),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_index       (lookup_index),
    .lookup_handle      (lookup_handle),
    .free_found         (free_found),
    .free_index         (free_index),
    .write_valid        (store_write_valid),
    .write_index        (store_write_index),
    .write_entry        (store_write_entry),
    .store_used         (store_used)
  );

  // learn engine
  cidm_learn #(.CLASSES(CLASSES)) u_learn (
    .clk                (clk),
    .rst                (rst),
    .lrn_valid          (lrn_valid),
    .lrn_ready          (lrn_ready),
    .lrn_data           (lrn_data),
    .lrsp_valid         (lrsp_valid),
    .lrsp_ready         (lrsp_ready),
    .lrsp_data          (lrsp_data),
    .learn_block        (block),
    .learn_idle         (learn_idle),
    .cfg_length         (cfg_length),
    .cfg_enable         (cfg_enable),
    .bank_request_valid (bank_request_valid),
    .bank_request_bank  (bank_request_bank),
    .bank_request_row   (bank_request_row),
    .bank_request_write (bank_request_write),
    .bank_request_data  (bank_request_data),
    .bank_read_valid    (bank_read_valid),
    .bank_read_data     (bank_read_data),
    .bank_write_done    (bank_write_done),
    .lookup_valid       (lookup_valid),
    .lookup_length      (lookup_length),
    .lookup_fingerprint (lookup_fingerprint),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_index       (lookup_index),
    .lookup_handle      (lookup_handle),
    .free_found         (free_found),
    .free_index         (free_index),
    .write_valid        (store_write_valid),
    .write_index        (store_write_index),
    .write_entry        (store_write_entry),
    .event_overflow     (event_overflow),
    .event_fail         (event_fail)
  );

  // in-order results
  cidm_resolver #(.CLASSES(CLASSES)) u_resolver (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .allocate_valid    (header_valid),
    .allocate_sequence (header_sequence),
    .allocate_tag      (header_tag),
    .allocate_probe    (header_mask & header_enable),
    .allocate_length   (header_length),
    .bank_valid        (result_valid),
    .bank_sequence     (result_sequence),
    .bank_class        (result_class),
    .bank_hit          (result_hit),
    .bank_handle       (result_handle),
    .store_valid       (found_valid),
    .store_sequence    (found_sequence),
    .store_hit         (found_hit),
    .store_handle      (found_handle),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .release_entry     (resolver_release),
    .event_hit         (event_hit),
    .event_miss        (event_miss)
  );

endmodule
