// Symi-DE descriptor engine

module symi_de #(
    parameter int NUM_QUEUES = 256
) (
    // clocks, resets and test
    input  logic         clk,
    input  logic         host_clk,
    input  logic         rst_n,
    input  logic         host_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // doorbell stream
    input  logic         db_valid,
    output logic         db_ready,
    input  logic [63:0]  db_data,
    input  logic         db_last,

    // DMA read request
    output logic         dma_req_valid,
    input  logic         dma_req_ready,
    output logic [63:0]  dma_req_addr,
    output logic [1:0]   dma_req_count,
    output logic [5:0]   dma_req_tag,

    // DMA read response
    input  logic         dma_rsp_valid,
    output logic         dma_rsp_ready,
    input  logic [255:0] dma_rsp_data,
    input  logic [5:0]   dma_rsp_tag,
    input  logic         dma_rsp_last,
    input  logic         dma_rsp_err,

    // context port
    output logic         ctx_req_valid,
    input  logic         ctx_req_ready,
    output logic         ctx_req_write,
    output logic [63:0]  ctx_req_addr,
    output logic [127:0] ctx_req_data,
    input  logic         ctx_rsp_valid,
    output logic         ctx_rsp_ready,
    input  logic [127:0] ctx_rsp_data,

    // descriptor output
    output logic         tx_desc_valid,
    input  logic         tx_desc_ready,
    output logic [255:0] tx_desc_data,
    output logic         tx_desc_last,

    // completions
    input  logic         tx_cpl_valid,
    output logic         tx_cpl_ready,
    input  logic [63:0]  tx_cpl_data
);

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // Reset synchronizers and their handshake
    // A reset at either port clears both sides of the doorbell FIFO. The
    // domain whose port falls asks the other to clear its side and clears its
    // own state only after the answer, so the two pointers restart together.
    logic core_reset_n;
    logic core_active;
    logic core_up;
    logic core_request;
    logic core_answer;
    logic core_flush;
    logic host_reset_n;
    logic host_active;
    logic host_request;
    logic host_answer;
    logic host_flush;

    reset_sync u_core_reset (
        .clk          (clk),
        .reset_in_n   (rst_n),
        .test_mode    (test_mode),
        .request      (core_request),
        .answer       (core_answer),
        .peer_request (host_request),
        .peer_answer  (host_answer),
        .reset_out_n  (core_reset_n),
        .active       (core_active),
        .up           (core_up),
        .peer_flush   (core_flush)
    );

    reset_sync u_host_reset (
        .clk          (host_clk),
        .reset_in_n   (host_rst_n),
        .test_mode    (test_mode),
        .request      (host_request),
        .answer       (host_answer),
        .peer_request (core_request),
        .peer_answer  (core_answer),
        .reset_out_n  (host_reset_n),
        .active       (host_active),
        .up           (),
        .peer_flush   (host_flush)
    );

    // Decoded packets
    logic        cmd_valid;
    logic        cmd_doorbell;
    logic        cmd_write_queue;
    logic        cmd_enable;
    logic        cmd_disable;
    logic [8:0]  cmd_queue;
    logic [31:0] cmd_queue_group;
    logic [15:0] cmd_queue_member;
    logic        cmd_hold;
    logic [63:0] cmd_data;
    logic        base_write;
    logic [59:0] base_value;
    logic        base_busy;

    host_intf #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_host_intf (
        .host_clk          (host_clk),
        .host_rst_n        (host_reset_n),
        .host_active       (host_active),
        .host_flush        (host_flush),
        .db_valid          (db_valid),
        .db_ready          (db_ready),
        .db_data           (db_data),
        .db_last           (db_last),
        .clk               (clk),
        .rst_n             (core_reset_n),
        .core_active       (core_active),
        .core_up           (core_up),
        .core_flush        (core_flush),
        .cmd_valid         (cmd_valid),
        .cmd_doorbell      (cmd_doorbell),
        .cmd_write_queue   (cmd_write_queue),
        .cmd_enable        (cmd_enable),
        .cmd_disable       (cmd_disable),
        .cmd_queue         (cmd_queue),
        .cmd_queue_group   (cmd_queue_group),
        .cmd_queue_member  (cmd_queue_member),
        .cmd_hold          (cmd_hold),
        .cmd_data          (cmd_data),
        .base_write        (base_write),
        .base_value        (base_value),
        .base_busy         (base_busy)
    );

    // Send-queue table
    logic        touch_valid;
    logic [8:0]  touch_queue;
    logic        release_valid;
    logic [8:0]  release_queue;
    logic [1:0]  release_base;
    logic [2:0]  release_count;
    logic [15:0] release_index;
    logic        pick_valid;
    logic        pick_ready;
    logic [8:0]  pick_queue;
    logic [15:0] pick_producer;
    logic [3:0]  pick_offset;
    logic [61:0] state_word;
    logic [15:0] state_fetch;
    logic        commit_valid;
    logic        commit_ready;
    logic [8:0]  commit_queue;
    logic [15:0] commit_fetch;
    logic        commit_drained;
    logic        commit_rewind;
    logic [3:0]  rewind_pending;
    logic [3:0][8:0] rewind_queue;
    logic        disable_valid;
    logic [8:0]  disable_queue;
    logic        finish_valid;
    logic [8:0]  finish_queue;
    logic        finish_drained;
    logic        finish_block;
    logic        done_valid;
    logic [8:0]  done_queue;
    logic        ways_freed;

    sq_table #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_sq_table (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_doorbell     (cmd_doorbell),
        .cmd_write_queue  (cmd_write_queue),
        .cmd_enable       (cmd_enable),
        .cmd_disable      (cmd_disable),
        .cmd_queue        (cmd_queue),
        .cmd_queue_group  (cmd_queue_group),
        .cmd_queue_member (cmd_queue_member),
        .cmd_hold         (cmd_hold),
        .cmd_data         (cmd_data),
        .touch_valid      (touch_valid),
        .touch_queue      (touch_queue),
        .release_valid    (release_valid),
        .release_queue    (release_queue),
        .release_base     (release_base),
        .release_count    (release_count),
        .release_index    (release_index),
        .disable_valid    (disable_valid),
        .disable_queue    (disable_queue),
        .pick_valid       (pick_valid),
        .pick_ready       (pick_ready),
        .pick_queue       (pick_queue),
        .pick_producer    (pick_producer),
        .pick_offset      (pick_offset),
        .state_word       (state_word),
        .state_fetch      (state_fetch),
        .commit_valid     (commit_valid),
        .commit_ready     (commit_ready),
        .commit_queue     (commit_queue),
        .commit_fetch     (commit_fetch),
        .commit_drained   (commit_drained),
        .commit_rewind    (commit_rewind),
        .rewind_pending   (rewind_pending),
        .rewind_queue     (rewind_queue),
        .finish_valid     (finish_valid),
        .finish_queue     (finish_queue),
        .finish_drained   (finish_drained),
        .finish_block     (finish_block),
        .ways_freed       (ways_freed)
    );

    // Prefetcher
    logic         lookup_valid;
    logic         lookup_ready;
    logic [15:0]  lookup_context;
    logic [2:0]   lookup_count;
    logic         lookup_held;
    logic         lookup_return;
    logic         lookup_done;
    logic         lookup_granted;
    logic [6:0]   lookup_entry;
    logic         lookup_filled;
    logic         fill_done;
    logic [6:0]   fill_entry;
    logic [63:0]  slot_valid;
    logic [6:0]   valid_count;
    logic [5:0]   held_count;
    logic         alloc_valid;
    logic [5:0]   alloc_slot;
    logic [8:0]   alloc_queue;
    logic [1:0]   alloc_index;
    logic         alloc_held;
    logic [6:0]   alloc_entry;
    logic         alloc_context_ready;
    logic         write_valid;
    logic [5:0]   write_slot;
    logic         write_beat;
    logic [255:0] write_data;
    logic         write_error;
    logic [5:0]   write_next_slot;
    logic [8:0]   write_queue;
    logic         request_valid;
    logic         response_ready;

    prefetcher u_prefetcher (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .pick_valid          (pick_valid),
        .pick_ready          (pick_ready),
        .pick_queue          (pick_queue),
        .pick_producer       (pick_producer),
        .pick_offset         (pick_offset),
        .state_word          (state_word),
        .state_fetch         (state_fetch),
        .touch_valid         (touch_valid),
        .touch_queue         (touch_queue),
        .release_valid       (release_valid),
        .release_queue       (release_queue),
        .release_index       (release_index),
        .disable_valid       (disable_valid),
        .disable_queue       (disable_queue),
        .pause_valid         (base_write),
        .commit_valid        (commit_valid),
        .commit_ready        (commit_ready),
        .commit_queue        (commit_queue),
        .commit_fetch        (commit_fetch),
        .commit_drained      (commit_drained),
        .commit_rewind       (commit_rewind),
        .rewind_pending      (rewind_pending),
        .rewind_queue        (rewind_queue),
        .finish_valid        (finish_valid),
        .finish_queue        (finish_queue),
        .finish_drained      (finish_drained),
        .finish_block        (finish_block),
        .done_valid          (done_valid),
        .done_queue          (done_queue),
        .lookup_valid        (lookup_valid),
        .lookup_ready        (lookup_ready),
        .lookup_context      (lookup_context),
        .lookup_count        (lookup_count),
        .lookup_held         (lookup_held),
        .lookup_return       (lookup_return),
        .lookup_done         (lookup_done),
        .lookup_granted      (lookup_granted),
        .lookup_entry        (lookup_entry),
        .lookup_filled       (lookup_filled),
        .fill_done           (fill_done),
        .fill_entry          (fill_entry),
        .ways_freed          (ways_freed),
        .slot_valid          (slot_valid),
        .held_count          (held_count),
        .alloc_valid         (alloc_valid),
        .alloc_slot          (alloc_slot),
        .alloc_queue         (alloc_queue),
        .alloc_index         (alloc_index),
        .alloc_held          (alloc_held),
        .alloc_entry         (alloc_entry),
        .alloc_context_ready (alloc_context_ready),
        .write_valid         (write_valid),
        .write_slot          (write_slot),
        .write_beat          (write_beat),
        .write_data          (write_data),
        .write_error         (write_error),
        .write_next_slot     (write_next_slot),
        .write_queue         (write_queue),
        .dma_req_valid       (request_valid),
        .dma_req_ready       (dma_req_ready),
        .dma_req_addr        (dma_req_addr),
        .dma_req_count       (dma_req_count),
        .dma_req_tag         (dma_req_tag),
        .dma_rsp_valid       (dma_rsp_valid),
        .dma_rsp_ready       (response_ready),
        .dma_rsp_data        (dma_rsp_data),
        .dma_rsp_tag         (dma_rsp_tag),
        .dma_rsp_last        (dma_rsp_last),
        .dma_rsp_err         (dma_rsp_err)
    );

    // Descriptor buffer
    logic         slot_pick_valid;
    logic [8:0]   slot_pick_queue;
    logic [6:0]   slot_pick_entry;
    logic         slot_pick_error;
    logic         slot_take;
    logic [255:0] beat_data;

    desc_buffer u_desc_buffer (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .alloc_valid         (alloc_valid),
        .alloc_slot          (alloc_slot),
        .alloc_queue         (alloc_queue),
        .alloc_index         (alloc_index),
        .alloc_held          (alloc_held),
        .alloc_entry         (alloc_entry),
        .alloc_context_ready (alloc_context_ready),
        .slot_valid          (slot_valid),
        .valid_count         (valid_count),
        .held_count          (held_count),
        .release_valid       (release_valid),
        .release_queue       (release_queue),
        .release_base        (release_base),
        .release_count       (release_count),
        .write_valid         (write_valid),
        .write_slot          (write_slot),
        .write_beat          (write_beat),
        .write_data          (write_data),
        .write_error         (write_error),
        .write_next_slot     (write_next_slot),
        .write_queue         (write_queue),
        .fill_done           (fill_done),
        .fill_entry          (fill_entry),
        .pick_valid          (slot_pick_valid),
        .pick_queue          (slot_pick_queue),
        .pick_entry          (slot_pick_entry),
        .pick_error          (slot_pick_error),
        .pick_take           (slot_take),
        .beat_data           (beat_data)
    );

    // Context cache
    logic         dispatch_valid;
    logic         dispatch_ready;
    logic [6:0]   dispatch_entry;
    logic [103:0] dispatch_fields;
    logic [15:0]  dispatch_context;
    logic [23:0]  dispatch_sequence;
    logic [127:0] list_empty;
    logic         context_request_valid;
    logic         context_response_ready;

    ctx_cache u_ctx_cache (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .base_write        (base_write),
        .base_value        (base_value),
        .base_busy         (base_busy),
        .lookup_valid      (lookup_valid),
        .lookup_ready      (lookup_ready),
        .lookup_context    (lookup_context),
        .lookup_count      (lookup_count),
        .lookup_held       (lookup_held),
        .lookup_return     (lookup_return),
        .lookup_done       (lookup_done),
        .lookup_granted    (lookup_granted),
        .lookup_entry      (lookup_entry),
        .lookup_filled     (lookup_filled),
        .fill_done         (fill_done),
        .fill_entry        (fill_entry),
        .ways_freed        (ways_freed),
        .dispatch_offered  (slot_pick_valid),
        .dispatch_valid    (dispatch_valid),
        .dispatch_ready    (dispatch_ready),
        .dispatch_entry    (dispatch_entry),
        .dispatch_fields   (dispatch_fields),
        .dispatch_context  (dispatch_context),
        .dispatch_sequence (dispatch_sequence),
        .list_empty        (list_empty),
        .ctx_req_valid     (context_request_valid),
        .ctx_req_ready     (ctx_req_ready),
        .ctx_req_write     (ctx_req_write),
        .ctx_req_addr      (ctx_req_addr),
        .ctx_req_data      (ctx_req_data),
        .ctx_rsp_valid     (ctx_rsp_valid),
        .ctx_rsp_ready     (context_response_ready),
        .ctx_rsp_data      (ctx_rsp_data)
    );

    // Pending table
    logic       alloc_ready;
    logic [7:0] pending_index;
    logic       pending_alloc_valid;
    logic [6:0] pending_alloc_entry;
    logic       retire_valid;
    logic       retire_ready;
    logic [7:0] retire_index;

    pending_table u_pending (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .alloc_ready  (alloc_ready),
        .alloc_index  (pending_index),
        .alloc_valid  (pending_alloc_valid),
        .alloc_entry  (pending_alloc_entry),
        .retire_valid (retire_valid),
        .retire_ready (retire_ready),
        .retire_index (retire_index),
        .list_empty   (list_empty)
    );

    // Dispatcher
    logic descriptor_valid;
    logic completion_ready;

    dispatcher u_dispatcher (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .pick_valid        (slot_pick_valid),
        .pick_queue        (slot_pick_queue),
        .pick_entry        (slot_pick_entry),
        .pick_error        (slot_pick_error),
        .pick_take         (slot_take),
        .beat_data         (beat_data),
        .dispatch_valid    (dispatch_valid),
        .dispatch_ready    (dispatch_ready),
        .dispatch_entry    (dispatch_entry),
        .dispatch_fields   (dispatch_fields),
        .dispatch_context  (dispatch_context),
        .dispatch_sequence (dispatch_sequence),
        .alloc_ready       (alloc_ready),
        .alloc_index       (pending_index),
        .alloc_valid       (pending_alloc_valid),
        .alloc_entry       (pending_alloc_entry),
        .retire_valid      (retire_valid),
        .retire_ready      (retire_ready),
        .retire_index      (retire_index),
        .tx_desc_valid     (descriptor_valid),
        .tx_desc_ready     (tx_desc_ready),
        .tx_desc_data      (tx_desc_data),
        .tx_desc_last      (tx_desc_last),
        .tx_cpl_valid      (tx_cpl_valid),
        .tx_cpl_ready      (completion_ready),
        .tx_cpl_data       (tx_cpl_data)
    );

    // Hold every core-domain valid and ready low while the core is in reset
    assign dma_req_valid = request_valid && core_active;
    assign dma_rsp_ready = response_ready && core_active;
    assign ctx_req_valid = context_request_valid && core_active;
    assign ctx_rsp_ready = context_response_ready && core_active;
    assign tx_desc_valid = descriptor_valid && core_active;
    assign tx_cpl_ready = completion_ready && core_active;

endmodule
