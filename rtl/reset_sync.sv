// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic synced_n;

    // Sample the port reset, which asserts and releases synchronously
    sync_cell #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (synced_n)
    );

    // Let the port reset act directly in scan test
    assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
