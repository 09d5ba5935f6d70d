// ============================================================================
// bdp_grant_monitor.sv: white-box monitor of the read grant waits
// ============================================================================

// Like the clock gate monitor, this file reaches inside the block and is left
// out of the sign-off bench's file list. It is compiled only into local runs
// of the bench, after tb_rooibos_bdp.sv.
//
// A wait starts at the edge that sets a context's request register and ends
// at the edge that takes its own grant. It counts the grants taken by other
// contexts in between. A request that stays set after its grant starts the
// next wait at that edge. The largest count is kept while a wait is still
// open, so a request that is withdrawn or still pending at the end counts too.

module bdp_grant_monitor #(
    parameter int NUM_CONTEXTS = 16
) (
    input logic                    clk,
    input logic                    core_hold,
    input logic [NUM_CONTEXTS-1:0] request,
    input logic [NUM_CONTEXTS-1:0] grant,
    input logic                    grant_valid
);

    int      limit = NUM_CONTEXTS - 1;
    int      waited [NUM_CONTEXTS];
    int      largest [NUM_CONTEXTS];
    longint  granted [NUM_CONTEXTS];
    longint  edges = 0;
    longint  grants = 0;
    longint  requests = 0;
    longint  withdrawn = 0;
    longint  held_cycles = 0;
    int      largest_wait = 0;
    int      largest_context = -1;
    realtime largest_time = 0;
    int      over_limit = 0;
    int      not_one_hot = 0;

    logic [NUM_CONTEXTS-1:0] request_before = '0;
    logic [NUM_CONTEXTS-1:0] served_before = '0;

    initial begin
        void'($value$plusargs("grant_wait_limit=%d", limit));
        foreach (waited[i]) begin
            waited[i] = 0;
            largest[i] = 0;
            granted[i] = 0;
        end
        $display("GRANT MONITOR bound to %m, contexts %0d, limit %0d", NUM_CONTEXTS, limit);
    end

    // Edge bookkeeping
    // The values are taken as the registers of the arbiter see them at this
    // edge, before any of them is updated.
    always @(posedge clk) begin
        logic                    hold_now;
        logic [NUM_CONTEXTS-1:0] request_now;
        logic [NUM_CONTEXTS-1:0] grant_now;
        logic                    taken;

        hold_now    = $sampled(core_hold);
        request_now = $sampled(request);
        grant_now   = $sampled(grant);
        taken       = $sampled(grant_valid) === 1'b1 && hold_now === 1'b0;
        edges++;

        if (hold_now !== 1'b0) begin
            held_cycles++;
            foreach (waited[i])
                waited[i] = 0;
            request_before = '0;
            served_before = '0;
        end else begin
            for (int i = 0; i < NUM_CONTEXTS; i++) begin
                if (request_now[i] === 1'b1 && (request_before[i] !== 1'b1 || served_before[i]))
                    requests++;
                if (request_now[i] !== 1'b1 && request_before[i] === 1'b1 && !served_before[i])
                    withdrawn++;
            end
            request_before = request_now;
            served_before = taken ? grant_now : '0;

            if (taken) begin
                grants++;
                if ((grant_now & (grant_now - 1'b1)) != '0 || $isunknown(grant_now) || grant_now == '0) begin
                    not_one_hot++;
                    if (not_one_hot <= 10)
                        $display("GRANT MONITOR ERROR at %0t: grant vector %b is not one-hot", $time, grant_now);
                end
            end

            for (int i = 0; i < NUM_CONTEXTS; i++) begin
                if (request_now[i] !== 1'b1) begin
                    waited[i] = 0;
                end else if (taken && grant_now[i]) begin
                    granted[i]++;
                    waited[i] = 0;
                end else if (taken) begin
                    waited[i]++;
                    if (waited[i] > largest[i])
                        largest[i] = waited[i];
                    if (waited[i] > largest_wait) begin
                        largest_wait = waited[i];
                        largest_context = i;
                        largest_time = $realtime;
                    end
                    if (waited[i] == limit + 1) begin
                        over_limit++;
                        if (over_limit <= 10)
                            $display("GRANT MONITOR ERROR at %0t: context %0d passed over by %0d grants, above the limit %0d",
                                     $time, i, waited[i], limit);
                    end
                end
            end
        end
    end

    // Summary
    final begin
        longint fewest;
        fewest = granted[0];
        foreach (granted[i])
            if (granted[i] < fewest)
                fewest = granted[i];
        for (int i = 0; i < NUM_CONTEXTS; i++)
            $display("GRANT MONITOR context %0d grants %0d largest wait %0d", i, granted[i], largest[i]);
        $display("GRANT MONITOR edges %0d, held %0d, grants %0d, requests %0d, withdrawn %0d, fewest grants of a context %0d",
                 edges, held_cycles, grants, requests, withdrawn, fewest);
        $display("GRANT MONITOR largest wait %0d of context %0d at %0t, limit %0d, waits above it %0d, grants not one-hot %0d",
                 largest_wait, largest_context, largest_time, limit, over_limit, not_one_hot);
    end

endmodule

bind bdp_arbiter bdp_grant_monitor #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
) u_grant_monitor (
    .clk         (clk),
    .core_hold   (core_hold),
    .request     (request),
    .grant       (grant),
    .grant_valid (grant_valid)
);
