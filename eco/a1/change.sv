// Logic of the A1 change over the grade's routed netlist, in three parts that are laid out at
// their own places: the high-water mark beside the store's occupancy, the read of STORE_PEAK beside
// the register block's snapshot, and the decode beside the AHB slave. Inputs are nets of the base
// (a register's QN carries its inverse, *_d_base the next state that a changed register had), and
// outputs drive the D pins that the change takes over. The peak flops are spare scan flops, whose
// QN returns the inverse of D, so D gets the inverted next state and QN reads the peak itself.

module cidm_a1_peak (
    input  logic [4:0] store_used_n,
    input  logic [4:0] peak,
    input  logic       rst_n,
    input  logic       count_clear,
    output logic [4:0] peak_d_n
);

    logic [4:0] store_used;
    logic [4:0] peak_next;

    assign store_used = ~store_used_n;
    assign peak_next = (~rst_n | count_clear) ? 5'd0 : (store_used > peak) ? store_used : peak;
    assign peak_d_n = ~peak_next;

endmodule

// The base's next snapshot is an AND-OR gate a bit whose two terms are both 0 for word 22. The
// peak is ORed into every input net of the term that is off the gate's critical path, which leaves
// the register block's slowest path, through the other term, as it was. Bit 0's term has one net
// on two of its inputs.
module cidm_a1_read (
    input  logic       access_n,
    input  logic       write_n,
    input  logic [4:0] address_n,
    input  logic       wdata1_n,
    input  logic [4:0] peak,
    input  logic [1:0] term0_base,
    input  logic [1:0] term1_base,
    input  logic [1:0] term2_base,
    input  logic [1:0] term3_base,
    input  logic [2:0] term4_base,
    output logic [1:0] term0,
    output logic [1:0] term1,
    output logic [1:0] term2,
    output logic [1:0] term3,
    output logic [2:0] term4,
    output logic       count_clear
);

    logic [4:0] address;
    logic [4:0] peak_read;

    assign address = ~address_n;
    assign count_clear = ~access_n & ~write_n & (address == 5'd2) & ~wdata1_n;
    assign peak_read = {5{~access_n & (address == 5'd22)}} & peak;

    assign term0 = term0_base | {2{peak_read[0]}};
    assign term1 = term1_base | {2{peak_read[1]}};
    assign term2 = term2_base | {2{peak_read[2]}};
    assign term3 = term3_base | {2{peak_read[3]}};
    assign term4 = term4_base | {3{peak_read[4]}};

endmodule

// The AHB slave's decode starts from gates of the base near the port buffers: the OR of the
// address bits above word 31, the OR that flags a size or alignment other than a word, and the
// AND of HSEL and HREADY.
module cidm_a1_fabric (
    input  logic        sel_ready,
    input  logic        upper_set,
    input  logic        size_bad,
    input  logic [4:0]  haddr_word,
    input  logic        htrans1,
    input  logic        hwrite,
    input  logic        hresetn,
    input  logic [1:0]  state_n,
    input  logic        core_down_seen_n,
    input  logic        state1_d_base,
    input  logic        hresp_d_base,
    input  logic [4:0]  request_address_d_base,
    input  logic        request_write_d_base,
    input  logic [1:0]  hrdata_d_base,
    output logic        state1_d,
    output logic        hresp_d,
    output logic [4:0]  request_address_d,
    output logic        request_write_d,
    output logic [1:0]  hrdata_d
);

    logic idle;
    logic transfer;
    logic word_22;
    logic word_0;
    logic capture_22;
    logic start_22;
    logic read_id;

    assign idle = state_n[1] & state_n[0];
    assign transfer = sel_ready & htrans1;
    assign word_22 = ~upper_set & (haddr_word == 5'd22);
    assign word_0 = ~upper_set & (haddr_word == 5'd0);

    // word 22 is taken as a core word: captured, and started in place of the error response
    assign capture_22 = idle & transfer & word_22;
    assign start_22 = capture_22 & ~size_bad & core_down_seen_n;
    assign state1_d = state1_d_base & ~start_22;
    assign hresp_d = hresp_d_base & ~start_22;
    assign request_address_d = capture_22 ? 5'd22 : request_address_d_base;
    assign request_write_d = capture_22 ? hwrite : request_write_d_base;

    // ID revision 2 in bits 1:0 of a read of word 0
    assign read_id = hresetn & idle & transfer & ~hwrite & word_0 & ~size_bad;
    assign hrdata_d[0] = hrdata_d_base[0] & ~read_id;
    assign hrdata_d[1] = hrdata_d_base[1] | read_id;

endmodule
