// Round-robin arbiter

module round_robin #(
    parameter int WIDTH = 16,
    parameter int INDEX_BITS = 4
) (
    input  logic [WIDTH-1:0]      request,
    input  logic [WIDTH-1:0]      above_last,
    output logic                  grant_valid,
    output logic [WIDTH-1:0]      grant,
    output logic [INDEX_BITS-1:0] grant_index,
    output logic [WIDTH-1:0]      grant_above
);

    // Search the requests above the last grant and all requests side by
    // side, and choose between the two results at the end
    logic [WIDTH-1:0]      search [2];
    logic [WIDTH-1:0]      lower_set [2];
    logic [WIDTH-1:0]      lowest [2];
    logic [INDEX_BITS-1:0] lowest_index [2];
    logic                  wrap;

    assign search[0] = request & above_last;
    assign search[1] = request;
    assign wrap = ~|search[0];
    assign grant_valid = |request;

    // Mark the positions above the lowest set bit with a prefix OR; they are
    // also the mask for the next round
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            lower_set[c] = {search[c][WIDTH-2:0], 1'b0};
            for (int span = 1; span < WIDTH; span = span * 2) begin
                for (int i = WIDTH - 1; i >= span; i--) begin
                    lower_set[c][i] = lower_set[c][i] || lower_set[c][i - span];
                end
            end
            lowest[c] = search[c] & ~lower_set[c];
        end
    end

    // Encode the lowest set bit of each
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            lowest_index[c] = '0;
            for (int i = 0; i < WIDTH; i++) begin
                lowest_index[c] = lowest_index[c] | (lowest[c][i] ? INDEX_BITS'(i) : '0);
            end
        end
    end

    assign grant = wrap ? lowest[1] : lowest[0];
    assign grant_index = wrap ? lowest_index[1] : lowest_index[0];
    assign grant_above = wrap ? lower_set[1] : lower_set[0];

endmodule
