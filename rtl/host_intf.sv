// Host interface

module host_intf #(
    parameter int NUM_QUEUES = 256
) (
    // host domain
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        host_active,
    input  logic        host_flush,
    input  logic        db_valid,
    output logic        db_ready,
    input  logic [63:0] db_data,
    input  logic        db_last,

    // core domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_active,
    input  logic        core_up,
    input  logic        core_flush,

    // decoded packet, one cycle
    output logic        cmd_valid,
    output logic        cmd_doorbell,
    output logic        cmd_write_queue,
    output logic        cmd_enable,
    output logic        cmd_disable,
    output logic [8:0]  cmd_queue,
    output logic [31:0] cmd_queue_group,
    output logic [15:0] cmd_queue_member,
    output logic        cmd_hold,
    output logic [63:0] cmd_data,

    // context table base change, address bits 63:4
    output logic        base_write,
    output logic [59:0] base_value,
    input  logic        base_busy
);

    localparam logic [3:0] OP_DOORBELL = 4'd1;
    localparam logic [3:0] OP_CONTEXT_BASE = 4'd2;
    localparam logic [3:0] OP_WRITE_QUEUE = 4'd3;
    localparam logic [3:0] OP_ENABLE = 4'd4;
    localparam logic [3:0] OP_DISABLE = 4'd5;

    logic [64:0] entry [8];

    logic [3:0]  write_pointer;
    logic [3:0]  write_pointer_next;
    logic [3:0]  write_gray;
    logic [3:0]  write_gray_next;
    logic [3:0]  write_gray_synced;
    logic [3:0]  read_pointer;
    logic [3:0]  read_pointer_next;
    logic [3:0]  read_gray;
    logic [3:0]  read_gray_synced;
    logic        core_up_seen;
    logic        write_flush;
    logic        read_flush;
    logic        space;
    logic        push;
    logic        full_next;
    logic        pop;

    // Host side

    // Bring the state of the core reset into the host domain
    sync_cell #(
        .WIDTH (1)
    ) u_core_up_sync (
        .clk      (host_clk),
        .data_in  (core_up),
        .data_out (core_up_seen)
    );

    sync_cell #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (host_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    assign write_flush = !host_rst_n || host_flush;

    // Close the port from the start of either reset until the core is up
    assign db_ready = space && host_active && !host_flush && core_up_seen;

    assign push = db_valid && db_ready;
    assign write_pointer_next = write_pointer + {3'd0, push};
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
    assign full_next = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    // Advance the write pointer
    always_ff @(posedge host_clk) begin
        if (write_flush) begin
            write_pointer <= '0;
            write_gray <= '0;
            space <= 1'b1;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
            space <= !full_next;
        end
    end

    // Capture each word straight from the port into its entry
    for (genvar i = 0; i < 8; i++) begin : g_entry
        always_ff @(posedge host_clk) begin
            if (push && write_pointer[2:0] == i[2:0]) begin
                entry[i] <= {db_last, db_data};
            end
        end
    end

    // Core side

    sync_cell #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Stop reading while a base change is applied, and from the cycle of the
    // packet's pulse on, since the busy flag rises only a cycle after it.
    logic base_write_seen;
    logic base_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_write_seen <= 1'b0;
        end else begin
            base_write_seen <= base_write;
        end
    end

    assign base_wait = base_write || base_write_seen || base_busy;

    assign read_flush = !rst_n || core_flush;
    assign pop = write_gray_synced != read_gray && !read_flush && core_active && !base_wait;
    assign read_pointer_next = read_pointer + 4'd1;

    // Advance the read pointer
    always_ff @(posedge clk) begin
        if (read_flush) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Packet decode

    logic [64:0] word;
    logic        word_last;
    logic [3:0]  opcode;
    logic [8:0]  word_queue;
    logic        queue_in_range;
    logic        single_word_op;
    logic        double_word_op;
    logic        expect_second;
    logic        skipping;
    logic        saved_write_queue;
    logic        saved_in_range;
    logic [8:0]  saved_queue;

    assign word = entry[read_pointer[2:0]];
    assign word_last = word[64];
    assign opcode = word[63:60];
    assign word_queue = word[40:32];
    assign queue_in_range = {1'b0, word_queue} < 10'(NUM_QUEUES);
    assign single_word_op = opcode == OP_DOORBELL || opcode == OP_ENABLE || opcode == OP_DISABLE;
    assign double_word_op = opcode == OP_CONTEXT_BASE || opcode == OP_WRITE_QUEUE;

    // Track packet boundaries
    always_ff @(posedge clk) begin
        if (read_flush) begin
            expect_second <= 1'b0;
            skipping <= 1'b0;
        end else if (pop) begin
            if (skipping) begin
                skipping <= !word_last;
            end else if (expect_second) begin
                expect_second <= 1'b0;
                skipping <= !word_last;
            end else if (single_word_op) begin
                skipping <= !word_last;
            end else if (double_word_op) begin
                expect_second <= !word_last;
            end else begin
                skipping <= !word_last;
            end
        end
    end

    // Keep the header of a two-word packet
    always_ff @(posedge clk) begin
        if (pop && !skipping && !expect_second) begin
            saved_write_queue <= opcode == OP_WRITE_QUEUE;
            saved_queue <= word_queue;
            saved_in_range <= queue_in_range;
        end
    end

    logic complete_single;
    logic complete_write_queue;
    logic complete_context_base;

    assign complete_single = pop && !skipping && !expect_second && single_word_op && word_last && queue_in_range;
    assign complete_write_queue = pop && !skipping && expect_second && word_last && saved_write_queue && saved_in_range;
    assign complete_context_base = pop && !skipping && expect_second && word_last && !saved_write_queue;

    // Issue the decoded packet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= complete_single || complete_write_queue;
        end
    end

    // Give the queue also as one-hot group and member, for the table's read select
    logic [8:0] issue_queue;

    assign issue_queue = complete_single ? word_queue : saved_queue;

    always_ff @(posedge clk) begin
        if (complete_single || complete_write_queue) begin
            cmd_doorbell <= complete_single && opcode == OP_DOORBELL;
            cmd_enable <= complete_single && opcode == OP_ENABLE;
            cmd_disable <= complete_single && opcode == OP_DISABLE;
            cmd_write_queue <= complete_write_queue;
            cmd_queue <= issue_queue;
            cmd_queue_group <= 32'd1 << issue_queue[8:4];
            cmd_queue_member <= 16'd1 << issue_queue[3:0];
            cmd_hold <= word[56];
            cmd_data <= word[63:0];
        end
    end

    // Announce a new context base, which stays on base_value until the next
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_write <= 1'b0;
            base_value <= '0;
        end else begin
            base_write <= complete_context_base;
            if (complete_context_base) begin
                base_value <= word[63:4];
            end
        end
    end

endmodule
