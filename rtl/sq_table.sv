// Send-queue table

module sq_table #(
    parameter int NUM_QUEUES = 256
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // decoded packet
    input  logic        cmd_valid,
    input  logic        cmd_doorbell,
    input  logic        cmd_write_queue,
    input  logic        cmd_enable,
    input  logic        cmd_disable,
    input  logic [8:0]  cmd_queue,
    input  logic [31:0] cmd_queue_group,
    input  logic [15:0] cmd_queue_member,
    input  logic        cmd_hold,
    input  logic [63:0] cmd_data,

    // packet that may give a queue new work
    output logic        touch_valid,
    output logic [8:0]  touch_queue,

    // release index advance
    output logic        release_valid,
    output logic [8:0]  release_queue,
    output logic [1:0]  release_base,
    output logic [2:0]  release_count,
    output logic [15:0] release_index,

    // disable, which stops the queue's reads not yet issued
    output logic        disable_valid,
    output logic [8:0]  disable_queue,

    // prefetch pick, state word and fetch index the cycle after it is taken
    output logic        pick_valid,
    input  logic        pick_ready,
    output logic [8:0]  pick_queue,
    output logic [15:0] pick_producer,
    output logic [3:0]  pick_offset,
    output logic [61:0] state_word,
    output logic [15:0] state_fetch,

    // fetch index write
    input  logic        commit_valid,
    output logic        commit_ready,
    input  logic [8:0]  commit_queue,
    input  logic [15:0] commit_fetch,
    input  logic        commit_drained,
    input  logic        commit_rewind,
    input  logic [3:0]  rewind_pending,
    input  logic [3:0][8:0] rewind_queue,

    // pick finished without a read
    input  logic        finish_valid,
    input  logic [8:0]  finish_queue,
    input  logic        finish_drained,
    input  logic        finish_block,

    // a way became evictable
    input  logic        ways_freed
);

    localparam int GROUP_SIZE = 16;
    localparam int NUM_GROUPS = (NUM_QUEUES + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam int PADDED = NUM_GROUPS * GROUP_SIZE;

    // Up to 256 queues leave the second state memory free, which then holds
    // the fetch indices in place of a flop register per queue
    localparam bit FETCH_IN_MEMORY = NUM_QUEUES <= 256;

    logic [NUM_QUEUES-1:0][15:0] producer;
    logic [NUM_QUEUES-1:0][3:0]  offset;
    logic [NUM_QUEUES-1:0][15:0] fetch;
    logic [NUM_QUEUES-1:0]       enabled;
    logic [NUM_QUEUES-1:0]       in_flight;
    logic [NUM_QUEUES-1:0]       blocked;
    logic [NUM_QUEUES-1:0]       work;

    // Predecode three bits at a time, then combine
    function automatic logic [NUM_QUEUES-1:0] decode(input logic [8:0] queue);
        logic [7:0] high;
        logic [7:0] middle;
        logic [7:0] low;
        high = 8'd1 << queue[8:6];
        middle = 8'd1 << queue[5:3];
        low = 8'd1 << queue[2:0];
        for (int q = 0; q < NUM_QUEUES; q++) begin
            decode[q] = high[q / 64] && middle[(q / 8) % 8] && low[q % 8];
        end
    endfunction

    // Select a queue from its one-hot group and member
    function automatic logic [NUM_QUEUES-1:0] combine(input logic [31:0] group, input logic [15:0] member);
        for (int q = 0; q < NUM_QUEUES; q++) begin
            combine[q] = group[q / GROUP_SIZE] && member[q % GROUP_SIZE];
        end
    endfunction

    // Read port: the packet's queue, else the held pick. The packet's read
    // is registered and applied in the next cycle, so no add or compare
    // follows the wide select.
    logic        pick_held;
    logic [8:0]  pick_queue_q;
    logic [31:0] pick_group;
    logic [15:0] pick_member;
    logic [31:0] select_group;
    logic [15:0] select_member;
    logic [15:0] old_producer;
    logic [3:0]  old_offset;
    logic [15:0] old_fetch;
    logic        old_enabled;
    logic        old_in_flight;

    logic [NUM_QUEUES-1:0] read_select;

    assign select_group = cmd_valid ? cmd_queue_group : pick_group;
    assign select_member = cmd_valid ? cmd_queue_member : pick_member;
    assign read_select = combine(select_group, select_member);

    // Select with AND-OR on the one-hot queue rather than a binary tree
    always_comb begin
        old_producer = '0;
        old_offset = '0;
        old_fetch = '0;
        old_enabled = 1'b0;
        old_in_flight = 1'b0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            old_producer = old_producer | (read_select[q] ? producer[q] : 16'd0);
            old_offset = old_offset | (read_select[q] ? offset[q] : 4'd0);
            if (!FETCH_IN_MEMORY) begin
                old_fetch = old_fetch | (read_select[q] ? fetch[q] : 16'd0);
            end
            old_enabled = old_enabled | (read_select[q] && enabled[q]);
            old_in_flight = old_in_flight | (read_select[q] && in_flight[q]);
        end
    end

    // Packet update stage
    logic        update_valid;
    logic        update_doorbell;
    logic        update_write_queue;
    logic        update_enable;
    logic        update_disable;
    logic        update_hold;
    logic [8:0]  update_queue;
    logic [31:0] update_group;
    logic [15:0] update_member;
    logic [63:0] update_data;
    logic [15:0] update_producer;
    logic [3:0]  update_offset;
    logic        update_enabled;
    logic        update_in_flight;
    logic        update_rewind;
    logic [15:0] update_release;
    logic [15:0] new_producer;
    logic [3:0]  new_offset;
    logic        new_enabled;
    logic        index_write;
    logic        forward;

    // Drop a write-queue packet while a stopped read still has to rewind the
    // queue's fetch index, since the rewind would land on the new ring. The
    // test is made as the packet is read, so that it stays off the index load.
    // A disable just ahead of the packet counts as well, because the rewinds
    // that it starts are marked a cycle later.
    logic rewind_hit;

    always_comb begin
        rewind_hit = update_valid && update_disable && update_queue == cmd_queue;
        for (int k = 0; k < 4; k++) begin
            rewind_hit = rewind_hit || rewind_pending[k] && rewind_queue[k] == cmd_queue;
        end
    end

    // Take the values being written when the previous packet names the same
    // queue. The new release index is formed here already: the producer index,
    // less 15 after a hold doorbell, or the old producer index on a disable.
    assign forward = index_write && update_queue == cmd_queue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= cmd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            update_doorbell <= cmd_doorbell;
            update_write_queue <= cmd_write_queue;
            update_enable <= cmd_enable;
            update_disable <= cmd_disable;
            update_hold <= cmd_hold;
            update_queue <= cmd_queue;
            update_group <= cmd_queue_group;
            update_member <= cmd_queue_member;
            update_data <= cmd_data;
            update_producer <= forward ? new_producer : old_producer;
            update_offset <= forward ? new_offset : old_offset;
            update_enabled <= forward ? new_enabled : old_enabled;
            update_in_flight <= old_in_flight;
            update_rewind <= rewind_hit;
            update_release <= cmd_disable ? (forward ? new_producer : old_producer)
                            : cmd_hold ? cmd_data[15:0] - 16'd15 : cmd_data[15:0];
        end
    end

    // Work out the new producer index and release offset
    logic [15:0] distance;
    logic        distance_far;

    // Add the offset in the same adder instead of forming the release index first
    assign distance = update_data[15:0] - update_producer + {12'd0, update_offset};
    assign distance_far = |distance[15:4];

    always_comb begin
        new_producer = update_producer;
        new_offset = update_offset;
        if (update_doorbell) begin
            new_producer = update_data[15:0];
            if (!update_hold) begin
                new_offset = '0;
            end else if (distance_far) begin
                new_offset = 4'd15;
            end else begin
                new_offset = distance[3:0];
            end
        end else if (update_disable) begin
            new_offset = '0;
        end else if (update_write_queue) begin
            new_producer = '0;
            new_offset = '0;
        end
    end

    assign new_enabled = update_enable || update_enabled && !update_disable;

    logic write_queue_accepted;
    logic [NUM_QUEUES-1:0] update_select;

    assign write_queue_accepted = update_valid && update_write_queue && !update_enabled && !update_in_flight && !update_rewind;
    assign index_write = update_valid && (update_doorbell || update_enable || update_disable) || write_queue_accepted;
    assign update_select = combine(update_group, update_member);

    // Announce the release advance to the buffer and the prefetcher
    always_comb begin
        if (update_disable) begin
            release_valid = update_valid && update_offset != 4'd0;
        end else if (!update_hold) begin
            release_valid = update_valid && update_doorbell && distance != 16'd0;
        end else begin
            release_valid = update_valid && update_doorbell && distance_far;
        end
    end

    assign release_queue = update_queue;
    assign release_base = update_producer[1:0] - update_offset[1:0];
    assign release_index = update_release;

    // Saturate the advance straight from the distance
    always_comb begin
        if (update_disable) begin
            release_count = update_offset > 4'd4 ? 3'd4 : update_offset[2:0];
        end else if (!update_hold) begin
            release_count = distance > 16'd4 ? 3'd4 : distance[2:0];
        end else if (!distance_far) begin
            release_count = 3'd0;
        end else begin
            release_count = distance > 16'd18 ? 3'd4 : distance[2:0] + 3'd1;
        end
    end

    assign touch_valid = update_valid && (update_doorbell || update_enable);
    assign touch_queue = update_queue;
    assign disable_valid = update_valid && update_disable;
    assign disable_queue = update_queue;

    // Load per-queue indices through one clock gate per queue, so that the
    // shared write buses need no hold multiplexer in every flop.
    logic [20:0]           index_bus;
    logic [NUM_QUEUES-1:0] index_load;
    logic                  commit_taken;
    logic                  pick_taken;
    logic                  walking;

    // A fetch index in memory shares the memory's one port with the pick's
    // read and the clearing walk after reset, so its write waits for them.
    assign commit_ready = !(update_valid && update_write_queue) && !(FETCH_IN_MEMORY && (pick_taken || walking));
    assign commit_taken = commit_valid && commit_ready;
    assign index_bus = rst_n ? {new_enabled, new_producer, new_offset} : '0;

    always_comb begin
        index_load = '0;
        if (!rst_n) begin
            index_load = '1;
        end else if (index_write) begin
            index_load = update_select;
        end
    end

    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
        logic        index_clk;
        logic        enabled_q;
        logic [15:0] producer_q;
        logic [3:0]  offset_q;

        clock_gate u_index_gate (
            .clk       (clk),
            .enable    (index_load[q]),
            .scan_en   (scan_en),
            .gated_clk (index_clk)
        );

        always_ff @(posedge index_clk) begin
            enabled_q <= index_bus[20];
            producer_q <= index_bus[19:4];
            offset_q <= index_bus[3:0];
        end

        assign enabled[q] = enabled_q;
        assign producer[q] = producer_q;
        assign offset[q] = offset_q;
    end

    // Fetch indices in flops, for more than 256 queues
    if (!FETCH_IN_MEMORY) begin : g_fetch_flops
        logic [15:0]           fetch_bus;
        logic [NUM_QUEUES-1:0] fetch_load;

        assign fetch_bus = rst_n && commit_taken ? commit_fetch : '0;

        always_comb begin
            fetch_load = '0;
            if (!rst_n) begin
                fetch_load = '1;
            end else begin
                if (commit_taken) begin
                    fetch_load = decode(commit_queue);
                end
                if (write_queue_accepted) begin
                    fetch_load = fetch_load | update_select;
                end
            end
        end

        for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
            logic        fetch_clk;
            logic [15:0] fetch_q;

            clock_gate u_fetch_gate (
                .clk       (clk),
                .enable    (fetch_load[q]),
                .scan_en   (scan_en),
                .gated_clk (fetch_clk)
            );

            always_ff @(posedge fetch_clk) begin
                fetch_q <= fetch_bus;
            end

            assign fetch[q] = fetch_q;
        end
    end else begin : g_fetch_memory
        assign fetch = '0;
    end

    // Update per-queue flags
    logic [NUM_QUEUES-1:0] work_set;
    logic [NUM_QUEUES-1:0] work_clear;
    logic [NUM_QUEUES-1:0] flight_set;
    logic [NUM_QUEUES-1:0] flight_clear;
    logic [NUM_QUEUES-1:0] block_set;

    // A rewind gives the queue back descriptors that a drained read had taken
    assign work_set = (touch_valid ? update_select : '0) | (commit_taken && commit_rewind ? decode(commit_queue) : '0);
    assign work_clear = (finish_valid && finish_drained ? decode(finish_queue) : '0)
                      | (commit_taken && commit_drained ? decode(commit_queue) : '0);
    assign flight_set = pick_taken ? combine(pick_group, pick_member) : '0;
    // A queue may be picked again once its fetch index is written back, so
    // one deep queue keeps several reads in flight.
    assign flight_clear = (finish_valid ? decode(finish_queue) : '0)
                        | (commit_taken ? decode(commit_queue) : '0);
    assign block_set = finish_valid && finish_block ? decode(finish_queue) : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            work <= '0;
            in_flight <= '0;
            blocked <= '0;
        end else begin
            work <= (work & ~work_clear) | work_set;
            in_flight <= (in_flight & ~flight_clear) | flight_set;
            if (ways_freed) begin
                blocked <= '0;
            end else begin
                blocked <= blocked | block_set;
            end
        end
    end

    // Requests by group
    logic [PADDED-1:0]     request;
    logic [NUM_GROUPS-1:0] group_request;

    always_comb begin
        request = '0;
        request[NUM_QUEUES-1:0] = enabled & work & ~in_flight & ~blocked;
        for (int g = 0; g < NUM_GROUPS; g++) begin
            group_request[g] = |request[g*GROUP_SIZE +: GROUP_SIZE];
        end
    end

    // Choose a group into a register, then a queue of it in the next cycle
    logic                       group_held;
    logic [NUM_GROUPS-1:0]      group_chosen;
    logic [4:0]                 group_chosen_index;
    logic [NUM_GROUPS-1:0]      group_above;
    logic                       group_valid;
    logic [NUM_GROUPS-1:0]      group_grant;
    logic [4:0]                 group_grant_index;
    logic [NUM_GROUPS-1:0]      group_grant_above;
    logic                       member_turn;

    round_robin #(
        .WIDTH      (NUM_GROUPS),
        .INDEX_BITS (5)
    ) u_group_arbiter (
        .request     (group_request),
        .above_last  (group_above),
        .grant_valid (group_valid),
        .grant       (group_grant),
        .grant_index (group_grant_index),
        .grant_above (group_grant_above)
    );

    assign member_turn = group_held && !pick_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_held <= 1'b0;
            group_above <= '0;
        end else if (!group_held || member_turn) begin
            group_held <= group_valid;
            if (group_valid) begin
                group_above <= group_grant_above;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!group_held || member_turn) begin
            group_chosen <= group_grant;
            group_chosen_index <= group_grant_index;
        end
    end

    // Members of the chosen group, and the last one granted there
    logic [NUM_GROUPS-1:0][3:0] member_last;
    logic [GROUP_SIZE-1:0]      members;
    logic [3:0]                 chosen_last;
    logic [GROUP_SIZE-1:0]      member_above;
    logic                       member_valid;
    logic [GROUP_SIZE-1:0]      member_grant;
    logic [3:0]                 member_grant_index;

    always_comb begin
        members = '0;
        chosen_last = '0;
        for (int g = 0; g < NUM_GROUPS; g++) begin
            members = members | (group_chosen[g] ? request[g*GROUP_SIZE +: GROUP_SIZE] : '0);
            chosen_last = chosen_last | (group_chosen[g] ? member_last[g] : 4'd0);
        end
        for (int m = 0; m < GROUP_SIZE; m++) begin
            member_above[m] = m > int'(chosen_last);
        end
    end

    round_robin #(
        .WIDTH      (GROUP_SIZE),
        .INDEX_BITS (4)
    ) u_member_arbiter (
        .request     (members),
        .above_last  (member_above),
        .grant_valid (member_valid),
        .grant       (member_grant),
        .grant_index (member_grant_index),
        .grant_above ()
    );

    // Hold the pick until the prefetcher takes it in a cycle of its own on the
    // read port, and drop it if the queue was disabled meanwhile. A packet
    // still being applied to the same queue, or any write-queue packet, holds
    // the pick back for a cycle.
    logic pick_live;
    logic update_conflict;

    assign update_conflict = update_valid && (update_write_queue || update_queue == pick_queue_q);
    assign pick_live = pick_held && (cmd_valid || old_enabled);
    assign pick_valid = pick_held && !cmd_valid && !update_conflict && old_enabled && !walking;
    assign pick_taken = pick_valid && pick_ready;

    // Offer a queue again straight from its fetch index write when no group
    // is chosen, which means that no other queue asked in the last cycle.
    // This skips the two arbiter cycles, so one busy queue alone keeps enough
    // reads in flight for the full rate.
    logic repick;

    assign repick = commit_taken && !commit_drained && !pick_held && !group_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_held <= 1'b0;
            member_last <= '0;
        end else if (pick_held) begin
            if (pick_taken || !pick_live) begin
                pick_held <= 1'b0;
            end
        end else if (repick) begin
            pick_held <= 1'b1;
        end else if (member_turn && member_valid) begin
            pick_held <= 1'b1;
            for (int g = 0; g < NUM_GROUPS; g++) begin
                if (group_chosen[g]) begin
                    member_last[g] <= member_grant_index;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!pick_held) begin
            if (repick) begin
                pick_queue_q <= commit_queue;
                pick_group <= 32'd1 << commit_queue[8:4];
                pick_member <= 16'd1 << commit_queue[3:0];
            end else begin
                pick_queue_q <= {group_chosen_index, member_grant_index};
                pick_group <= 32'(group_chosen);
                pick_member <= member_grant;
            end
        end
    end

    assign pick_queue = pick_queue_q;
    assign pick_producer = old_producer;
    assign pick_offset = old_offset;

    // State memories. With the fetch indices in the second memory, the
    // first holds the state words of every queue. Otherwise queues 0 to 255
    // are in the first and the rest in the second.
    logic        state_select;
    logic [7:0]  state_address;
    logic [63:0] state_lower;
    logic        upper_select;
    logic        upper_write;
    logic [7:0]  upper_address;
    logic [63:0] upper_write_data;
    logic [63:0] state_upper;

    if (FETCH_IN_MEMORY) begin : g_memory_fetch
        // Clear every fetch index by a walk over the queues after reset. A
        // pick waits for the walk, and a write-queue packet takes its cycle.
        logic [7:0] walk_address;
        logic       fetch_write;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                walking <= 1'b1;
                walk_address <= '0;
            end else if (walking && !write_queue_accepted) begin
                walk_address <= walk_address + 8'd1;
                walking <= walk_address != 8'd255;
            end
        end

        assign fetch_write = commit_taken || write_queue_accepted || walking;

        assign state_select = write_queue_accepted || pick_taken;
        assign upper_select = fetch_write || pick_taken;
        assign upper_write = fetch_write;
        assign upper_address = commit_taken ? commit_queue[7:0]
                             : write_queue_accepted ? update_queue[7:0]
                             : walking ? walk_address
                             : pick_queue_q[7:0];
        assign upper_write_data = {48'd0, commit_taken ? commit_fetch : 16'd0};
        assign state_word = state_lower[61:0];
        assign state_fetch = state_upper[15:0];
    end else begin : g_flop_fetch
        logic        read_upper;
        logic [15:0] fetch_picked;

        assign walking = 1'b0;
        assign state_select = write_queue_accepted && !update_queue[8] || pick_taken && !pick_queue_q[8];
        assign upper_select = write_queue_accepted && update_queue[8] || pick_taken && pick_queue_q[8];
        assign upper_write = write_queue_accepted;
        assign upper_address = state_address;
        assign upper_write_data = update_data;

        always_ff @(posedge clk) begin
            if (pick_taken) begin
                read_upper <= pick_queue_q[8];
                fetch_picked <= old_fetch;
            end
        end

        assign state_word = read_upper ? state_upper[61:0] : state_lower[61:0];
        assign state_fetch = fetch_picked;
    end

    assign state_address = write_queue_accepted ? update_queue[7:0] : pick_queue_q[7:0];

    sq_state_ram u_state_ram_0 (
        .clk        (clk),
        .select     (state_select),
        .write      (write_queue_accepted),
        .address    (state_address),
        .write_data (update_data),
        .read_data  (state_lower)
    );

    sq_state_ram u_state_ram_1 (
        .clk        (clk),
        .select     (upper_select),
        .write      (upper_write),
        .address    (upper_address),
        .write_data (upper_write_data),
        .read_data  (state_upper)
    );

endmodule
