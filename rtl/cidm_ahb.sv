module cidm_ahb #(
    parameter int CLASSES = 5
) (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    output logic        request,
    output logic [4:0]  request_address,
    output logic        request_write,
    output logic [8:0]  request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_snapshot,
    input  logic        core_down
);

    localparam logic [31:0] BLOCK_ID = 32'h4349_4401;

    typedef enum logic [1:0] {
        IDLE,
        START,
        WAIT,
        ERROR
    } state_t;

    state_t state;
    logic   acknowledge_seen;
    logic   core_down_seen;

    // these follow the core and are never reset by hresetn
    cidm_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    cidm_sync #(.WIDTH(1)) u_core_down_sync (
        .clk (hclk),
        .d   (core_down),
        .q   (core_down_seen)
    );

    // A fabric reset can drop a request that the core then starts and acknowledges
    // anyway. The first request after reset waits 7 hclk cycles so that such a stale
    // acknowledge is gone and cannot complete the new transfer.
    logic [2:0] settle_count;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle_count <= '0;
        end else if (settle_count != 3'd7) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    // address phase decode
    logic [9:0]  word;
    logic        transfer;
    logic        word_fabric;
    logic        word_core;
    logic        bad_access;
    logic [31:0] fabric_rdata;

    assign word = ahb_haddr[11:2];
    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign word_fabric = word < 10'd2;
    assign word_core = (word == 10'd2) | (word >= 10'd4 & word < 10'(4 + CLASSES)) | (word >= 10'd16 & word <= 10'd21);
    assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(word_fabric | word_core);
    assign fabric_rdata = word[0] ? {31'd0, core_down_seen} : BLOCK_ID;

    // holding registers for the core
    always_ff @(posedge hclk) begin
        if (state == IDLE && transfer && word_core) begin
            request_address <= word[4:0];
            request_write <= ahb_hwrite;
        end
        if (state == START) begin
            request_wdata <= ahb_hwdata[8:0];
        end
    end

    // bus state and request
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (transfer) begin
                        if (bad_access || (word_core && core_down_seen)) begin
                            state <= ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                        end else if (word_core) begin
                            state <= START;
                            ahb_hreadyout <= 1'b0;
                        end else if (!ahb_hwrite) begin
                            ahb_hrdata <= fabric_rdata;
                        end
                    end
                end

                // a new request waits until the core has dropped the last acknowledge
                START: begin
                    if (core_down_seen) begin
                        state <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (!acknowledge_seen && settle_count == 3'd7) begin
                        state <= WAIT;
                        request <= 1'b1;
                    end
                end

                // an acknowledge seen before the core went down is a completed access
                WAIT: begin
                    if (acknowledge_seen) begin
                        state <= IDLE;
                        request <= 1'b0;
                        ahb_hreadyout <= 1'b1;
                        if (!request_write) begin
                            ahb_hrdata <= read_snapshot;
                        end
                    end else if (core_down_seen) begin
                        state <= ERROR;
                        request <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end
                end

                ERROR: begin
                    state <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
