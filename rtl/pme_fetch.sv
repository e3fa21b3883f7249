// ==========================================================================
// pme_fetch.sv   Descriptor reads, descriptor store and candidate
// ==========================================================================

module pme_fetch (
    input  logic         clk,
    input  logic         gclk,
    input  logic         reset,
    input  logic         running,

    input  logic [45:0]  cfg_ring_base,
    input  logic [4:0]   cfg_ring_log2,
    input  logic [15:0]  cfg_producer,
    input  logic [15:0]  cfg_start,
    input  logic         cfg_enable,
    output logic [15:0]  st_consumer,
    output logic         st_running,
    output logic         fetch_busy,

    output logic         drd_valid,
    output logic [45:0]  drd_addr,
    output logic [7:0]   drd_tag,
    output logic [3:0]   drd_queue_next,
    input  logic         drd_grant,

    // Tag bits 6:1 are always zero on a descriptor read, so only bit 0 is read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         dret_valid,
    input  logic [6:0]   dret_tag,
    input  logic         dret_beat,
    input  logic [255:0] dret_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         cand_valid,
    output logic [39:0]  cand_source,
    output logic [39:0]  cand_destination,
    output logic [15:0]  cand_batch,
    output logic [31:0]  cand_tag,
    output logic [15:0]  cand_index,
    input  logic         cand_take
);

    // ======================================================================
    // Enable and start
    // ======================================================================

    // The settings come from an ungated register copy and may change while
    // this region is gated, so the enable edge and the running state are
    // kept on the ungated clock.
    logic        enable_last;
    logic        start_pending;
    logic        fetch_on;
    logic        start_fire;

    logic [15:0] fetch_index;
    logic [15:0] head;
    logic        store_empty;

    assign store_empty = head == fetch_index;
    assign start_fire  = running && start_pending && cfg_enable && store_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= cfg_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            start_pending <= 1'b0;
        end else if (!cfg_enable || start_fire) begin
            start_pending <= 1'b0;
        end else if (!enable_last) begin
            start_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_on <= 1'b0;
        end else if (!cfg_enable) begin
            fetch_on <= 1'b0;
        end else if (start_fire) begin
            fetch_on <= 1'b1;
        end
    end

    assign st_running = fetch_on;

    // ======================================================================
    // Descriptor read request
    // ======================================================================

    logic [13:0] ring_mask;
    logic [8:0]  stored;
    logic [8:0]  room;
    logic [2:0]  line_room;
    logic        pending_short;
    logic [2:0]  pending_room;
    logic        room_short;
    logic [2:0]  take_count;
    logic [15:0] line_end;
    logic [15:0] store_end;
    logic [15:0] take_end;
    logic        request_wanted;
    logic        granted;

    logic [1:0]  request_first;
    logic [2:0]  request_count;
    logic [15:0] request_end;

    logic [1:0]  line_allocated;
    logic        alloc_line;
    logic        drain_line;

    always_comb begin
        for (int b = 0; b < 14; b++) begin
            ring_mask[b] = 5'(b + 2) < cfg_ring_log2;
        end
    end

    assign stored    = fetch_index[8:0] - head[8:0];
    assign room      = 9'd256 - stored;
    assign line_room = 3'd4 - {1'b0, fetch_index[1:0]};

    // Fewer descriptors pending than the line holds exactly when the
    // producer index lies in the same line, at or after the fetch index.
    assign pending_short = cfg_producer[15:2] == fetch_index[15:2] && cfg_producer[1:0] >= fetch_index[1:0];

    // smallest of line room, pending count and store room
    assign pending_room = pending_short ? {1'b0, cfg_producer[1:0] - fetch_index[1:0]} : line_room;
    assign room_short   = room[8:3] == '0 && room[2:0] < pending_room;
    assign take_count   = room_short ? room[2:0] : pending_room;

    // Index after the request, by the same choice as the count
    assign line_end  = {fetch_index[15:2] + 14'd1, 2'b00};
    assign store_end = {head[15:8] + 8'd1, head[7:0]};
    assign take_end  = room_short ? store_end : (pending_short ? cfg_producer : line_end);

    assign granted        = drd_valid && drd_grant;
    assign request_wanted = fetch_on && cfg_enable && !granted
        && cfg_producer != fetch_index && room != 9'd0 && !line_allocated[alloc_line];

    always_ff @(posedge gclk) begin
        if (reset) begin
            drd_valid <= 1'b0;
        end else begin
            drd_valid <= request_wanted;
        end
    end

    always_ff @(posedge gclk) begin
        request_first <= fetch_index[1:0];
        request_count <= take_count;
        request_end   <= take_end;
    end

    // The grant only selects the registered end index. The fetch index
    // cannot change between the request and its grant, because a grant,
    // a start or a reset leaves no request in the next cycle.
    always_ff @(posedge gclk) begin
        if (reset) begin
            fetch_index <= 16'd0;
        end else if (start_fire) begin
            fetch_index <= cfg_start;
        end else if (granted) begin
            fetch_index <= request_end;
        end
    end

    // ======================================================================
    // Descriptor read address
    // ======================================================================

    // The address is formed in two cycles so that no carry runs through
    // more than 16 bits in one. The low sum is formed for each index that
    // the next cycle can hold, and the start and the grant only choose one,
    // so a read can still stand two cycles after the last. The choice is an
    // AND-OR to keep synthesis from sharing one adder behind the late grant.
    //
    // Both stages use the base of the first cycle and the mask of the cycle
    // before, as if those settings had been forwarded one or two cycles
    // later. Forwards are many cycles apart, so an address never mixes two
    // settings. The first stage is on the ungated clock because the settings
    // can change while this region is gated.
    logic [13:0] ring_mask_held;
    logic [31:0] base_high;
    logic [16:0] base_middle_next;
    logic [14:0] sum_stay;
    logic [14:0] sum_start;
    logic [14:0] sum_grant;
    logic        take_start;
    logic        take_grant;
    logic        take_stay;
    logic [14:0] line_sum;
    logic [15:0] base_top_next;

    assign sum_stay   = {1'b0, cfg_ring_base[13:0]} + {1'b0, fetch_index[15:2] & ring_mask_held};
    assign sum_start  = {1'b0, cfg_ring_base[13:0]} + {1'b0, cfg_start[15:2] & ring_mask_held};
    assign sum_grant  = {1'b0, cfg_ring_base[13:0]} + {1'b0, request_end[15:2] & ring_mask_held};
    assign take_start = start_fire;
    assign take_grant = granted && running;
    assign take_stay  = !take_start && !take_grant;

    always_ff @(posedge clk) begin
        ring_mask_held   <= ring_mask;
        base_high        <= cfg_ring_base[45:14];
        base_middle_next <= {1'b0, cfg_ring_base[29:14]} + 17'd1;
        line_sum         <= ({15{take_start}} & sum_start)
                          | ({15{take_grant}} & sum_grant)
                          | ({15{take_stay}} & sum_stay);
    end

    assign base_top_next = base_high[31:16] + 16'(base_middle_next[16]);

    always_ff @(posedge gclk) begin
        if (line_sum[14]) begin
            drd_addr <= {base_top_next, base_middle_next[15:0], line_sum[13:0]};
        end else begin
            drd_addr <= {base_high, line_sum[13:0]};
        end
    end

    assign drd_tag = {1'b1, 6'd0, alloc_line};

    // Queue of the address that the next gated edge loads
    assign drd_queue_next = line_sum[9:6];

    // ======================================================================
    // Landing buffer
    // ======================================================================

    // Two landing lines, each the four descriptors of one 64-byte line.
    // Lines are allocated and drained in turn, so the store is written in
    // ring order even when the second line lands first. A line is reused
    // only after both of its beats have arrived.
    logic [255:0] landing_data [4];
    logic [1:0]   line_next    [2];
    logic [2:0]   line_left    [2];
    logic [1:0]   line_beats   [2];

    logic [1:0]   write_offset;
    logic [255:0] write_beat;
    logic [127:0] write_data;
    logic         write_wanted;
    logic         write_grant;

    assign write_offset = line_next[drain_line];
    assign write_beat   = landing_data[{drain_line, write_offset[1]}];
    assign write_data   = write_offset[0] ? write_beat[255:128] : write_beat[127:0];
    assign write_wanted = line_allocated[drain_line]
        && line_left[drain_line] != 3'd0
        && line_beats[drain_line][write_offset[1]];

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 4; k++) begin
            if (dret_valid && {dret_tag[0], dret_beat} == 2'(k)) begin
                landing_data[k] <= dret_data;
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int l = 0; l < 2; l++) begin
            if (reset) begin
                line_allocated[l] <= 1'b0;
            end else if (granted && alloc_line == 1'(l)) begin
                line_allocated[l] <= 1'b1;
            end else if (line_allocated[l] && line_left[l] == 3'd0 && line_beats[l] == 2'b11) begin
                line_allocated[l] <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int l = 0; l < 2; l++) begin
            if (granted && alloc_line == 1'(l)) begin
                line_next[l]  <= request_first;
                line_left[l]  <= request_count;
                line_beats[l] <= 2'b00;
            end else begin
                if (write_grant && drain_line == 1'(l)) begin
                    line_next[l] <= line_next[l] + 2'd1;
                    line_left[l] <= line_left[l] - 3'd1;
                end
                if (dret_valid && dret_tag[0] == 1'(l)) begin
                    line_beats[l][dret_beat] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            alloc_line <= 1'b0;
        end else if (granted) begin
            alloc_line <= !alloc_line;
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            drain_line <= 1'b0;
        end else if (write_grant && line_left[drain_line] == 3'd1) begin
            drain_line <= !drain_line;
        end
    end

    // ======================================================================
    // Descriptor store port
    // ======================================================================

    // Candidate reads take the port before landing writes, so that pages are
    // admitted at one a cycle while the store holds descriptors. A read is
    // wanted only while fewer than three descriptors stand ahead of the
    // head, which needs the window to admit, and the window admits no more
    // pages than it has free entries. A landing write therefore waits a
    // bounded time.
    //
    // A granted write is registered and reaches the store in the next
    // cycle, because the landing entry and half select leave too little of
    // the cycle for the wire to the store. A read waits while that write
    // stands, so the port is never asked twice and a row is never read in
    // the cycle of its own write.
    logic [8:0]   write_pointer;
    logic [8:0]   read_pointer;
    logic         read_wanted;
    logic         read_grant;
    logic         read_inflight;
    logic [1:0]   skid_count;
    logic [2:0]   held_count;
    logic [127:0] read_data;
    logic         store_write;
    logic [7:0]   store_write_address;
    logic [127:0] store_write_data;

    assign held_count  = 3'(cand_valid) + 3'(skid_count) + 3'(read_inflight);
    assign read_wanted = read_pointer != write_pointer && held_count < 3'd3;
    assign read_grant  = read_wanted && !store_write;
    assign write_grant = write_wanted && !read_wanted;

    always_ff @(posedge gclk) begin
        if (reset) begin
            write_pointer <= 9'd0;
        end else if (start_fire) begin
            write_pointer <= cfg_start[8:0];
        end else if (write_grant) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            read_pointer <= 9'd0;
        end else if (start_fire) begin
            read_pointer <= cfg_start[8:0];
        end else if (read_grant) begin
            read_pointer <= read_pointer + 9'd1;
        end
    end

    // Store write register
    always_ff @(posedge gclk) begin
        if (reset) begin
            store_write <= 1'b0;
        end else begin
            store_write <= write_grant;
        end
    end

    always_ff @(posedge gclk) begin
        store_write_address <= write_pointer[7:0];
        store_write_data    <= write_data;
    end

    // The macro is held idle while reset is asserted, before its control
    // registers are known.
    pme_sram_desc store (
        .clk        (gclk),
        .enable     ((store_write || read_grant) && !reset),
        .write      (store_write),
        .address    (store_write ? store_write_address : read_pointer[7:0]),
        .write_data (store_write_data),
        .read_data  (read_data)
    );

    // ======================================================================
    // Candidate
    // ======================================================================

    // Reads run ahead of the head so that the candidate can be replaced in
    // every cycle. At most three descriptors are held in the candidate, the
    // skid entries and the read in flight, so the skid never overflows.
    logic [127:0] skid_data [2];
    logic [127:0] cand_descriptor;
    logic         cand_open;
    logic         skid_pop;
    logic         skid_push;
    logic [1:0]   skid_slot;

    assign cand_open = !cand_valid || cand_take;
    assign skid_pop  = cand_open && skid_count != 2'd0;
    assign skid_push = read_inflight && !(cand_open && skid_count == 2'd0);
    assign skid_slot = skid_count - 2'(skid_pop);

    always_ff @(posedge gclk) begin
        if (reset) begin
            read_inflight <= 1'b0;
        end else begin
            read_inflight <= read_grant;
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_slot + 2'(skid_push);
        end
    end

    always_ff @(posedge gclk) begin
        if (skid_pop) begin
            skid_data[0] <= skid_data[1];
        end
        if (skid_push && skid_slot == 2'd0) begin
            skid_data[0] <= read_data;
        end
        if (skid_push && skid_slot == 2'd1) begin
            skid_data[1] <= read_data;
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            cand_valid <= 1'b0;
        end else if (cand_open) begin
            cand_valid <= skid_count != 2'd0 || read_inflight;
        end
    end

    always_ff @(posedge gclk) begin
        if (cand_open) begin
            cand_descriptor <= skid_count != 2'd0 ? skid_data[0] : read_data;
        end
    end

    always_ff @(posedge gclk) begin
        if (reset) begin
            head <= 16'd0;
        end else if (start_fire) begin
            head <= cfg_start;
        end else if (cand_take) begin
            head <= head + 16'd1;
        end
    end

    assign cand_source      = cand_descriptor[39:0];
    assign cand_destination = cand_descriptor[79:40];
    assign cand_batch       = cand_descriptor[95:80];
    assign cand_tag         = cand_descriptor[127:96];
    assign cand_index       = head;
    assign st_consumer      = head;

    // ======================================================================
    // Busy
    // ======================================================================

    // A store that is not empty also covers the landing buffer, the skid
    // entries and the candidate, which all lie between head and fetch index.
    // A waiting descriptor read was formed in a busy cycle, so the region
    // is running whenever it is presented.
    assign fetch_busy = start_pending
        || (fetch_on && cfg_producer != fetch_index)
        || line_allocated != 2'b00
        || !store_empty;

endmodule
