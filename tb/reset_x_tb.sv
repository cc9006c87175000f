// Symi-DE four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_NS = 1.149;
    localparam real HOST_CLK_NS = 2.0;
    localparam int RESET_EDGES = 20;
    localparam int SETTLE_EDGES = 32;
    localparam int SAMPLE_EDGES = 100;

    logic         clk = 1'b0;
    logic         host_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         host_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         db_valid = 1'b0;
    logic         db_ready;
    logic [63:0]  db_data = '0;
    logic         db_last = 1'b0;
    logic         dma_req_valid;
    logic         dma_req_ready = 1'b1;
    logic [63:0]  dma_req_addr;
    logic [1:0]   dma_req_count;
    logic [5:0]   dma_req_tag;
    logic         dma_rsp_valid = 1'b0;
    logic         dma_rsp_ready;
    logic [255:0] dma_rsp_data = '0;
    logic [5:0]   dma_rsp_tag = '0;
    logic         dma_rsp_last = 1'b0;
    logic         dma_rsp_err = 1'b0;
    logic         ctx_req_valid;
    logic         ctx_req_ready = 1'b1;
    logic         ctx_req_write;
    logic [63:0]  ctx_req_addr;
    logic [127:0] ctx_req_data;
    logic         ctx_rsp_valid = 1'b0;
    logic         ctx_rsp_ready;
    logic [127:0] ctx_rsp_data = '0;
    logic         tx_desc_valid;
    logic         tx_desc_ready = 1'b1;
    logic [255:0] tx_desc_data;
    logic         tx_desc_last;
    logic         tx_cpl_valid = 1'b0;
    logic         tx_cpl_ready;
    logic [63:0]  tx_cpl_data = '0;

    symi_de dut (
        .clk           (clk),
        .host_clk      (host_clk),
        .rst_n         (rst_n),
        .host_rst_n    (host_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .db_valid      (db_valid),
        .db_ready      (db_ready),
        .db_data       (db_data),
        .db_last       (db_last),
        .dma_req_valid (dma_req_valid),
        .dma_req_ready (dma_req_ready),
        .dma_req_addr  (dma_req_addr),
        .dma_req_count (dma_req_count),
        .dma_req_tag   (dma_req_tag),
        .dma_rsp_valid (dma_rsp_valid),
        .dma_rsp_ready (dma_rsp_ready),
        .dma_rsp_data  (dma_rsp_data),
        .dma_rsp_tag   (dma_rsp_tag),
        .dma_rsp_last  (dma_rsp_last),
        .dma_rsp_err   (dma_rsp_err),
        .ctx_req_valid (ctx_req_valid),
        .ctx_req_ready (ctx_req_ready),
        .ctx_req_write (ctx_req_write),
        .ctx_req_addr  (ctx_req_addr),
        .ctx_req_data  (ctx_req_data),
        .ctx_rsp_valid (ctx_rsp_valid),
        .ctx_rsp_ready (ctx_rsp_ready),
        .ctx_rsp_data  (ctx_rsp_data),
        .tx_desc_valid (tx_desc_valid),
        .tx_desc_ready (tx_desc_ready),
        .tx_desc_data  (tx_desc_data),
        .tx_desc_last  (tx_desc_last),
        .tx_cpl_valid  (tx_cpl_valid),
        .tx_cpl_ready  (tx_cpl_ready),
        .tx_cpl_data   (tx_cpl_data)
    );

    always #(CLK_NS / 2) clk = ~clk;
    always #(HOST_CLK_NS / 2) host_clk = ~host_clk;

    // Gather the control outputs
    localparam int OUTPUTS = 8;
    string names [OUTPUTS] = '{"db_ready", "dma_req_valid", "dma_rsp_ready", "ctx_req_valid",
                               "ctx_rsp_ready", "tx_desc_valid", "tx_cpl_ready", "scan_out"};
    logic [15:0] values [OUTPUTS];
    int unknown [OUTPUTS];
    real first_unknown [OUTPUTS];

    always_comb begin
        values[0] = {15'b0, db_ready};
        values[1] = {15'b0, dma_req_valid};
        values[2] = {15'b0, dma_rsp_ready};
        values[3] = {15'b0, ctx_req_valid};
        values[4] = {15'b0, ctx_rsp_ready};
        values[5] = {15'b0, tx_desc_valid};
        values[6] = {15'b0, tx_cpl_ready};
        values[7] = scan_out;
    end

    initial begin
        int samples;
        string value;

        // Hold both resets with both clocks running
        $display("reset_x: every register starts at X, both resets low for %0d host_clk edges", RESET_EDGES);
        repeat (RESET_EDGES) @(posedge host_clk);

        // Release both away from either clock's edge
        @(negedge clk);
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        $display("reset_x: resets released at %.3f ns", $realtime);

        // Wait for both domains to leave reset
        repeat (SETTLE_EDGES) @(posedge host_clk);
        $display("reset_x: sampling %0d clk cycles from %.3f ns", SAMPLE_EDGES, $realtime);

        // Sample just before each clk edge
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            first_unknown[index] = -1;
        end
        samples = 0;
        repeat (SAMPLE_EDGES) begin
            @(negedge clk);
            samples++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(values[index])) begin
                    if (unknown[index] == 0) begin
                        first_unknown[index] = $realtime;
                    end
                    unknown[index]++;
                end
            end
        end

        // Report each output
        for (int index = 0; index < OUTPUTS; index++) begin
            if (names[index] == "scan_out") begin
                value = $sformatf("%b", values[index]);
            end else begin
                value = $sformatf("%b", values[index][0]);
            end
            if (unknown[index] > 0) begin
                $display("reset_x: output %-14s %s unknown in %0d of %0d samples, first at %.3f ns",
                         names[index], value, unknown[index], samples, first_unknown[index]);
            end else begin
                $display("reset_x: output %-14s %s unknown in 0 of %0d samples", names[index], value, samples);
            end
        end
        $display("reset_x: done");
        $finish;
    end

    // Stop a hung simulation
    initial begin
        #100us;
        $display("reset_x: watchdog expired");
        $finish;
    end

endmodule
