package cidm_pkg;

  // key window
  localparam int WINDOW_BYTES = 20;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int MAX_LENGTH = WINDOW_BYTES;

  // entry fields
  localparam int ENTRY_BITS = 64;
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_LENGTH_HI = 62;
  localparam int ENTRY_LENGTH_LO = 58;
  localparam int ENTRY_FINGERPRINT_HI = 57;
  localparam int ENTRY_FINGERPRINT_LO = 18;
  localparam int ENTRY_HANDLE_HI = 17;
  localparam int ENTRY_HANDLE_LO = 0;
  localparam int FINGERPRINT_BITS = 40;
  localparam int HANDLE_BITS = 18;
  localparam int ROW_BITS = 2 * ENTRY_BITS;

  // overflow store
  localparam int STORE_ENTRIES = 16;

  // learn request fields
  localparam int REQUEST_OP_HI = 31;
  localparam int REQUEST_OP_LO = 28;
  localparam int REQUEST_LENGTH_HI = 27;
  localparam int REQUEST_LENGTH_LO = 23;

  // learn operations
  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;

  // learn response status
  localparam logic [3:0] STATUS_INSERTED = 4'd0;
  localparam logic [3:0] STATUS_UPDATED = 4'd1;
  localparam logic [3:0] STATUS_DELETED = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd3;
  localparam logic [3:0] STATUS_FULL = 4'd4;
  localparam logic [3:0] STATUS_BAD_REQUEST = 4'd5;

  // learn response place
  localparam logic [1:0] PLACE_BUCKET_A = 2'd0;
  localparam logic [1:0] PLACE_BUCKET_B = 2'd1;
  localparam logic [1:0] PLACE_STORE = 2'd2;
  localparam logic [1:0] PLACE_NONE = 2'd3;

  // crc polynomials
  localparam logic [31:0] CRC_POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_POLY_B = 32'h1EDC_6F41;

  typedef logic [WINDOW_BITS-1:0][31:0] crc_matrix_t;

  // Column k is the CRC of a frame in which only window bit k is set. The CRC
  // is linear with a zero initial value, so the CRC of any frame is the XOR of
  // the columns of its set bits.
  function automatic crc_matrix_t crc_matrix(input logic [31:0] poly);
    crc_matrix_t matrix;
    logic [31:0] state;
    state = poly;
    for (int k = 0; k < WINDOW_BITS; k++) begin
      matrix[k] = state;
      state = {state[30:0], 1'b0} ^ (state[31] ? poly : 32'd0);
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX_A = crc_matrix(CRC_POLY_A);
  localparam crc_matrix_t CRC_MATRIX_B = crc_matrix(CRC_POLY_B);

  // window bits of bytes 0 to length-1
  function automatic logic [WINDOW_BITS-1:0] key_mask(input logic [4:0] length);
    logic [WINDOW_BITS-1:0] mask;
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      mask[WINDOW_BITS-1-8*i -: 8] = (5'(i) < length) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_entry(
    input logic valid,
    input logic [4:0] length,
    input logic [FINGERPRINT_BITS-1:0] fingerprint,
    input logic [HANDLE_BITS-1:0] handle
  );
    return {valid, length, fingerprint, handle};
  endfunction

endpackage
