// Two-flop synchronizer

module sync_cell #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;

    always_ff @(posedge clk) begin
        stage_1 <= data_in;
        stage_2 <= stage_1;
    end

    assign data_out = stage_2;

endmodule
