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

    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] chosen;

    // Prefer requests above the last grant, then wrap to the lowest
    assign masked = request & above_last;
    assign chosen = (|masked) ? masked : request;
    assign grant_valid = |request;

    // Keep the lowest set bit
    assign grant = chosen & ~(chosen - WIDTH'(1));

    // Positions above the grant, the mask for the next round
    assign grant_above = ~(grant | (grant - WIDTH'(1)));

    // Encode the grant
    always_comb begin
        grant_index = '0;
        for (int i = 0; i < WIDTH; i++) begin
            grant_index = grant_index | (grant[i] ? INDEX_BITS'(i) : '0);
        end
    end

endmodule
