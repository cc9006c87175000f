// Stand-in with an unreset valid

module symi_de (
    input  logic         clk,
    input  logic         host_clk,
    input  logic         rst_n,
    input  logic         host_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         db_valid,
    output logic         db_ready,
    input  logic [63:0]  db_data,
    input  logic         db_last,
    output logic         dma_req_valid,
    input  logic         dma_req_ready,
    output logic [63:0]  dma_req_addr,
    output logic [1:0]   dma_req_count,
    output logic [5:0]   dma_req_tag,
    input  logic         dma_rsp_valid,
    output logic         dma_rsp_ready,
    input  logic [255:0] dma_rsp_data,
    input  logic [5:0]   dma_rsp_tag,
    input  logic         dma_rsp_last,
    input  logic         dma_rsp_err,
    output logic         ctx_req_valid,
    input  logic         ctx_req_ready,
    output logic         ctx_req_write,
    output logic [63:0]  ctx_req_addr,
    output logic [127:0] ctx_req_data,
    input  logic         ctx_rsp_valid,
    output logic         ctx_rsp_ready,
    input  logic [127:0] ctx_rsp_data,
    output logic         tx_desc_valid,
    input  logic         tx_desc_ready,
    output logic [255:0] tx_desc_data,
    output logic         tx_desc_last,
    input  logic         tx_cpl_valid,
    output logic         tx_cpl_ready,
    input  logic [63:0]  tx_cpl_data
);

    logic held;

    // Hold the valid without a reset, so that it keeps its X
    always_ff @(posedge clk) begin
        held <= held ^ tx_desc_ready;
    end

    assign tx_desc_valid = held;
    assign scan_out = '0;
    assign db_ready = host_rst_n;
    assign dma_req_valid = 1'b0;
    assign dma_req_addr = '0;
    assign dma_req_count = '0;
    assign dma_req_tag = '0;
    assign dma_rsp_ready = rst_n;
    assign ctx_req_valid = 1'b0;
    assign ctx_req_write = 1'b0;
    assign ctx_req_addr = '0;
    assign ctx_req_data = '0;
    assign ctx_rsp_ready = rst_n;
    assign tx_desc_data = '0;
    assign tx_desc_last = 1'b0;
    assign tx_cpl_ready = rst_n;

endmodule
