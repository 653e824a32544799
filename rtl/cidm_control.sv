module cidm_control #(
    parameter int CLASSES = 5
) (
    input  logic                    hclk,
    input  logic                    hresetn,
    input  logic                    ahb_hsel,
    input  logic [11:0]             ahb_haddr,
    input  logic [1:0]              ahb_htrans,
    input  logic                    ahb_hwrite,
    input  logic [2:0]              ahb_hsize,
    input  logic [31:0]             ahb_hwdata,
    input  logic                    ahb_hready,
    output logic                    ahb_hreadyout,
    output logic [31:0]             ahb_hrdata,
    output logic                    ahb_hresp,

    input  logic                    clk,
    input  logic                    rst,
    output logic [CLASSES-1:0][4:0] cfg_length,
    output logic [CLASSES-1:0]      cfg_enable,
    output logic                    clear_request,
    input  logic                    clear_busy,
    input  logic                    event_hit,
    input  logic                    event_miss,
    input  logic                    event_conflict,
    input  logic                    event_overflow,
    input  logic                    event_fail,
    input  logic [4:0]              store_used
);

    logic        request;
    logic [4:0]  request_address;
    logic        request_write;
    logic [8:0]  request_wdata;
    logic        acknowledge;
    logic [31:0] read_snapshot;
    logic        core_down;

    cidm_ahb #(.CLASSES(CLASSES)) u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_snapshot   (read_snapshot),
        .core_down       (core_down)
    );

    cidm_csr #(.CLASSES(CLASSES)) u_csr (
        .clk             (clk),
        .rst             (rst),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_snapshot   (read_snapshot),
        .core_down       (core_down),
        .cfg_length      (cfg_length),
        .cfg_enable      (cfg_enable),
        .clear_request   (clear_request),
        .clear_busy      (clear_busy),
        .event_hit       (event_hit),
        .event_miss      (event_miss),
        .event_conflict  (event_conflict),
        .event_overflow  (event_overflow),
        .event_fail      (event_fail),
        .store_used      (store_used)
    );

endmodule
