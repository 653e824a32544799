module cidm_hash_tb;
  import cidm_pkg::*;

  parameter int CLASSES = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [WINDOW_BITS-1:0] in_window = '0;
  logic [CLASSES-1:0] in_mask = '0;
  logic [CLASSES-1:0][4:0] in_length = '0;
  logic [CLASSES-1:0] in_enable = '0;
  logic out_valid;
  logic [CLASSES-1:0] out_probe;
  logic [CLASSES-1:0][4:0] out_length;
  logic [CLASSES-1:0][7:0] out_row_a;
  logic [CLASSES-1:0][7:0] out_row_b;
  logic [CLASSES-1:0][1:0] out_bank_a;
  logic [CLASSES-1:0][1:0] out_bank_b;
  logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] out_fingerprint;

  cidm_hash #(.CLASSES(CLASSES)) dut (.*);

  always #1 clk = ~clk;

  typedef struct {
    logic [CLASSES-1:0] probe;
    logic [CLASSES-1:0][4:0] length;
    logic [CLASSES-1:0][7:0] row_a;
    logic [CLASSES-1:0][7:0] row_b;
    logic [CLASSES-1:0][1:0] bank_a;
    logic [CLASSES-1:0][1:0] bank_b;
    logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] fingerprint;
  } expect_t;

  expect_t pipe [$];
  int errors = 0;
  int checked = 0;

  // bit-serial reference, independent of the matrices
  function automatic logic [31:0] serial_crc(logic [WINDOW_BITS-1:0] window, int length, logic [31:0] poly);
    logic [31:0] crc = '0;
    for (int k = WINDOW_BITS - 1; k >= 0; k--) begin
      logic bit_in = (WINDOW_BITS - 1 - k) / 8 < length ? window[k] : 1'b0;
      logic feedback = crc[31] ^ bit_in;
      crc = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'd0);
    end
    return crc;
  endfunction

  function automatic expect_t model(logic [WINDOW_BITS-1:0] window, logic [CLASSES-1:0] mask,
                                    logic [CLASSES-1:0][4:0] length, logic [CLASSES-1:0] enable);
    expect_t result;
    int best = -1;
    logic [1:0] offset_a = '0;
    logic [1:0] offset_b = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (enable[c] && (best < 0 || length[c] < length[best])) begin
        best = c;
      end
    end
    if (best >= 0) begin
      offset_a = 2'(serial_crc(window, int'(length[best]), CRC_POLY_A) >> 8);
      offset_b = 2'(serial_crc(window, int'(length[best]), CRC_POLY_B) >> 8);
    end
    for (int c = 0; c < CLASSES; c++) begin
      logic [31:0] a = serial_crc(window, int'(length[c]), CRC_POLY_A);
      logic [31:0] b = serial_crc(window, int'(length[c]), CRC_POLY_B);
      result.probe[c] = mask[c] & enable[c];
      result.length[c] = length[c];
      result.row_a[c] = a[7:0];
      result.row_b[c] = b[7:0];
      result.bank_a[c] = offset_a + 2'(c);
      result.bank_b[c] = offset_b + 2'(c);
      result.fingerprint[c] = {a[31:12], b[31:12]};
    end
    return result;
  endfunction

  // output check
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      expect_t want;
      if (pipe.size() == 0) begin
        $display("BENCH FAIL unexpected output");
        errors++;
      end else begin
        want = pipe.pop_front();
        for (int c = 0; c < CLASSES; c++) begin
          if (out_probe[c] !== want.probe[c] || out_length[c] !== want.length[c]) begin
            $display("BENCH FAIL class %0d probe or length", c);
            errors++;
          end
          if (want.length[c] >= 1 && want.length[c] <= 20) begin
            if (out_row_a[c] !== want.row_a[c] || out_row_b[c] !== want.row_b[c] ||
                out_fingerprint[c] !== want.fingerprint[c]) begin
              $display("BENCH FAIL class %0d rows %h %h fingerprint %h, expected %h %h %h", c,
                       out_row_a[c], out_row_b[c], out_fingerprint[c],
                       want.row_a[c], want.row_b[c], want.fingerprint[c]);
              errors++;
            end
          end
          if (want.probe[c] && (out_bank_a[c] !== want.bank_a[c] || out_bank_b[c] !== want.bank_b[c])) begin
            $display("BENCH FAIL class %0d banks %0d %0d, expected %0d %0d", c,
                     out_bank_a[c], out_bank_b[c], want.bank_a[c], want.bank_b[c]);
            errors++;
          end
        end
        checked++;
      end
    end
  end

  task automatic send(logic [WINDOW_BITS-1:0] window, logic [CLASSES-1:0] mask,
                      logic [CLASSES-1:0][4:0] length, logic [CLASSES-1:0] enable);
    in_valid = 1'b1;
    in_window = window;
    in_mask = mask;
    in_length = length;
    in_enable = enable;
    pipe.push_back(model(window, mask, length, enable));
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // reference vectors from the Python model
  task automatic python_vectors(string path);
    int file = $fopen(path, "r");
    logic [WINDOW_BITS-1:0] window;
    int length;
    logic [31:0] a;
    logic [31:0] b;
    int count = 0;
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      errors++;
      return;
    end
    while ($fscanf(file, "%h %h %h %h", window, length, a, b) == 4) begin
      logic [CLASSES-1:0][4:0] lengths = '0;
      lengths[0] = 5'(length);
      if (serial_crc(window, length, CRC_POLY_A) !== a || serial_crc(window, length, CRC_POLY_B) !== b) begin
        $display("BENCH FAIL serial reference disagrees with Python at vector %0d", count);
        errors++;
      end
      in_valid = 1'b1;
      in_window = window;
      in_mask = '1;
      in_length = lengths;
      in_enable = CLASSES'(1);
      pipe.push_back(model(window, '1, lengths, CLASSES'(1)));
      @(negedge clk);
      in_valid = 1'b0;
      @(negedge clk);
      if (out_row_a[0] !== a[7:0] || out_row_b[0] !== b[7:0] || out_fingerprint[0] !== {a[31:12], b[31:12]} ||
          out_bank_a[0] !== a[9:8] || out_bank_b[0] !== b[9:8]) begin
        $display("BENCH FAIL Python vector %0d", count);
        errors++;
      end
      count++;
    end
    $fclose(file);
    $display("python vectors checked: %0d", count);
    if (count == 0) begin
      $display("BENCH FAIL no Python vectors read");
      errors++;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/crc_vectors.txt";
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    python_vectors(path);
    repeat (3) @(negedge clk);

    // random configurations, back to back and with gaps
    for (int n = 0; n < 4000; n++) begin
      logic [WINDOW_BITS-1:0] window;
      logic [CLASSES-1:0][4:0] length;
      logic [CLASSES-1:0] enable;
      for (int w = 0; w < WINDOW_BITS / 32; w++) begin
        window[32*w +: 32] = $urandom;
      end
      for (int c = 0; c < CLASSES; c++) begin
        length[c] = ($urandom % 4 == 0) ? 5'($urandom % 32) : 5'(1 + $urandom % 20);
        if (n % 7 == 0) begin
          length[c] = 5'(1 + $urandom % 3);
        end
        enable[c] = ($urandom % 5 != 0) && length[c] >= 1 && length[c] <= 20;
      end
      send(window, CLASSES'($urandom), length, enable);
      if ($urandom % 3 == 0) begin
        @(negedge clk);
      end
    end
    repeat (4) @(negedge clk);

    if (pipe.size() != 0) begin
      $display("BENCH FAIL %0d outputs missing", pipe.size());
      errors++;
    end
    $display("random headers checked: %0d", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
