// Reset synchronizer and handshake

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,

    // handshake with the other domain
    output logic request,
    output logic answer,
    input  logic peer_request,
    input  logic peer_answer,

    // own domain
    output logic reset_out_n,
    output logic active,
    output logic up,
    output logic peer_flush
);

    logic port_n;
    logic peer_request_seen;
    logic peer_answer_seen;
    logic clearing;
    logic cleared;
    logic request_next;
    logic clearing_next;

    // Sample the port reset and the other domain's handshake
    sync_cell #(
        .WIDTH (1)
    ) u_port_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (port_n)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (peer_request),
        .data_out (peer_request_seen)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_answer_sync (
        .clk      (clk),
        .data_in  (peer_answer),
        .data_out (peer_answer_seen)
    );

    // Step the handshake: request, clear, drop the request, leave.
    // A low port always forces the request, so these flops need no reset of
    // their own, and a port pulse that one edge samples is latched here.
    // The request stays up for a cycle after the clear starts, so the cleared
    // FIFO pointer of this side crosses ahead of the falling request.
    always_comb begin
        request_next = request;
        clearing_next = clearing;
        if (!port_n) begin
            request_next = 1'b1;
            clearing_next = clearing || peer_answer_seen;
        end else if (request && !clearing) begin
            clearing_next = peer_answer_seen;
        end else if (request) begin
            request_next = !(peer_answer_seen && cleared);
        end else if (clearing) begin
            clearing_next = peer_answer_seen;
        end
    end

    always_ff @(posedge clk) begin
        request <= request_next;
        clearing <= clearing_next;
        cleared <= clearing;
        up <= !request_next && !clearing_next;
    end

    // Answer the other domain once its request has cleared this side
    always_ff @(posedge clk) begin
        answer <= peer_request_seen;
    end

    assign peer_flush = peer_request_seen || answer;

    // Let the port reset act directly in scan test
    assign reset_out_n = test_mode ? reset_in_n : !clearing;
    assign active = test_mode ? reset_in_n : up && port_n;

endmodule
