// Bunch counter, lock, period counter, buffer select and release handling of the core.
module lumi_core_sequence (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_clear,

    // POPPED CROSSINGS
    input  wire        pop_valid,
    input  wire        pop_marker,
    input  wire        pop_framing_error,
    input  wire        link_fault,

    // CONFIGURATION
    input  wire        link_reset,
    input  wire        run,
    input  wire [11:0] bunch_offset,
    input  wire [12:0] period_orbits,
    input  wire        release_write,
    input  wire [15:0] release_number,

    // CLEAR ENGINE
    input  wire        init_done,
    input  wire        clear_active,
    output reg         clear_start,
    output reg         clear_buffer,

    // CROSSING SENT TO THE PARTITIONS
    output reg         smp_valid,
    output reg  [11:0] smp_bunch,
    output reg         smp_buffer,
    output reg         staged_valid,
    output reg         staged_buffer,

    // STATUS
    output reg         locked,
    output wire        accumulating,
    output reg         active_buffer,
    output wire        inactive_clean,
    output reg  [11:0] bunch,
    output reg  [15:0] inactive_number,
    output reg  [12:0] info_orbits,
    output reg         info_link_error,

    // FLAG EVENTS
    output wire        period_ready,
    output wire        overrun,
    output wire        link_error,
    output wire        stale_release
);

    reg         period_open;
    reg         accumulate;
    reg  [12:0] orbit_count;
    reg  [12:0] orbits_done;
    reg         period_error;
    reg  [15:0] period_number;
    reg  [11:0] staged_bunch;

    // NEXT BUNCH
    // The bunch and orbit counts change only on pops, at least 2 cycles apart, so their next values and
    // comparisons are registered in the cycle after each change and are ready for the next pop.
    reg  [11:0] bunch_step;
    reg         at_offset;
    reg         orbit_full;
    reg         orbit_last;
    wire [11:0] bunch_following = (bunch == 12'd3563) ? 12'd0 : bunch + 12'd1;
    wire [12:0] orbit_step = orbit_count + 13'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bunch_step <= 12'd0;
            at_offset <= 1'b0;
            orbit_full <= 1'b0;
            orbit_last <= 1'b0;
        end else begin
            bunch_step <= bunch_following;
            at_offset <= (bunch_following == bunch_offset);
            orbit_full <= (orbit_count == period_orbits);
            orbit_last <= (orbit_step == period_orbits);
        end
    end

    // LOCK AND LINK ERRORS
    // While locked, a marker must come exactly on the crossing numbered BUNCH_OFFSET.
    wire        pop = pop_valid && !dp_clear;
    wire        marker_error = locked && (pop_marker != at_offset);
    assign link_error = link_fault || link_reset || (pop && (pop_framing_error || marker_error));

    wire        acquire = pop && !locked && !link_error && pop_marker && run && init_done;
    wire        advance = pop && locked && !link_error;
    wire        orbit_start = acquire || (advance && at_offset);

    // PERIOD EVENTS
    wire        period_end = orbit_start && period_open && orbit_full;
    wire        period_begin = orbit_start && (!period_open || orbit_full);
    wire        last_orbit = orbit_start && period_open && orbit_last;
    wire        holding = (inactive_number != 16'd0);
    wire        forced = last_orbit && holding;
    wire        release_match = release_write && holding && (release_number == inactive_number);

    assign period_ready = period_end;
    assign overrun = forced;
    assign stale_release = release_write && (forced || !release_match);
    assign accumulating = locked && accumulate;
    assign inactive_clean = !clear_active && !clear_start && !holding;

    // BUNCH COUNTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            bunch <= 12'd0;
        end else if (dp_clear) begin
            locked <= 1'b0;
            bunch <= 12'd0;
        end else if (link_error) begin
            locked <= 1'b0;
        end else if (acquire) begin
            locked <= 1'b1;
            bunch <= bunch_offset;
        end else if (advance) begin
            bunch <= bunch_step;
        end
    end

    // PERIOD COUNTER
    // After a link error the period stays open and keeps counting orbits once locked again, but accumulates
    // nothing until the next period begins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_open <= 1'b0;
            accumulate <= 1'b0;
            orbit_count <= 13'd0;
            orbits_done <= 13'd0;
            period_error <= 1'b0;
        end else if (dp_clear) begin
            period_open <= 1'b0;
            accumulate <= 1'b0;
            orbit_count <= 13'd0;
            orbits_done <= 13'd0;
            period_error <= 1'b0;
        end else if (link_error) begin
            accumulate <= 1'b0;
            period_error <= period_open;
        end else if (period_begin) begin
            period_open <= 1'b1;
            accumulate <= 1'b1;
            orbit_count <= 13'd1;
            orbits_done <= 13'd1;
            period_error <= 1'b0;
        end else if (orbit_start) begin
            orbit_count <= orbit_step;
            if (accumulate) begin
                orbits_done <= orbits_done + 13'd1;
            end
        end
    end

    // SWAP, RELEASE AND CLEARS
    // Period numbers skip 0, which PERIOD_NUMBER shows for an inactive buffer holding no period.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_buffer <= 1'b0;
            period_number <= 16'd1;
            inactive_number <= 16'd0;
            info_orbits <= 13'd0;
            info_link_error <= 1'b0;
            clear_start <= 1'b0;
            clear_buffer <= 1'b0;
        end else if (dp_clear) begin
            active_buffer <= 1'b0;
            period_number <= 16'd1;
            inactive_number <= 16'd0;
            info_orbits <= 13'd0;
            info_link_error <= 1'b0;
            clear_start <= 1'b0;
            clear_buffer <= 1'b0;
        end else begin
            clear_start <= forced || release_match;
            clear_buffer <= !active_buffer;
            if (period_end) begin
                active_buffer <= !active_buffer;
                period_number <= (period_number == 16'hFFFF) ? 16'd1 : period_number + 16'd1;
                inactive_number <= period_number;
                info_orbits <= orbits_done;
                info_link_error <= period_error;
            end else if (forced || release_match) begin
                inactive_number <= 16'd0;
                info_orbits <= 13'd0;
                info_link_error <= 1'b0;
            end
        end
    end

    // STAGING
    // Crossing m goes out at pop m+1, when its next codes exist, and is dropped if a link error comes first. In
    // every cycle without a crossing smp_buffer carries the active buffer, so that the partitions learn of a swap
    // whether or not a crossing follows it.
    wire        staged_next = pop && !link_error && (locked || acquire) && (period_begin || accumulate);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
            staged_bunch <= 12'd0;
            staged_buffer <= 1'b0;
            smp_valid <= 1'b0;
            smp_bunch <= 12'd0;
            smp_buffer <= 1'b0;
        end else if (dp_clear) begin
            staged_valid <= 1'b0;
            staged_bunch <= 12'd0;
            staged_buffer <= 1'b0;
            smp_valid <= 1'b0;
            smp_bunch <= 12'd0;
            smp_buffer <= 1'b0;
        end else begin
            smp_valid <= pop && staged_valid && !link_error;
            if (pop && staged_valid && !link_error) begin
                smp_buffer <= staged_buffer;
            end else begin
                smp_buffer <= active_buffer;
            end
            if (pop) begin
                smp_bunch <= staged_bunch;
                staged_valid <= staged_next;
                staged_bunch <= acquire ? bunch_offset : bunch_step;
                staged_buffer <= period_end ? !active_buffer : active_buffer;
            end else if (link_error) begin
                staged_valid <= 1'b0;
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n && !dp_clear) begin
            assert (!((forced || release_match) && clear_active))
                else $error("lumi_core_sequence: clear requested while the previous one runs");
            assert (!(period_end && !inactive_clean))
                else $error("lumi_core_sequence: swap into a buffer that is not clean");
        end
    end

endmodule
