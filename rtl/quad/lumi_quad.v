// Quadrant partition: four channels from code to summary and energy histograms.
module lumi_quad #(
    parameter LANES = 4                          // arithmetic lanes, 2 to 4
) (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        axi_phase,

    // CROSSINGS
    input  wire        smp_valid,
    input  wire [31:0] smp_code,
    input  wire [31:0] smp_next,
    input  wire        smp_buffer,
    input  wire        smp_dp_clear,
    input  wire        smp_clear_start,
    input  wire        smp_clear_buffer,

    // SUMMARY
    output reg         sum_valid,
    output reg  [17:0] sum_energy,
    output reg  [3:0]  sum_hits,

    // BUS
    input  wire [13:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [13:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    // SCAN
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Summary latency L from smp_valid to sum_valid: input register, stages A to E, summary register, and one
    // more cycle when a lane serves two channels.
    localparam SHARED_LANES = (LANES < 4);
    localparam SUMMARY_LATENCY = SHARED_LANES ? 8 : 7;

    // Cycles from the input register to the last increment write of a crossing, with margin. The count starts
    // when the swap notice reaches the active buffer, which can be one cycle after the last crossing of the old
    // buffer left the input register.
    localparam [3:0] FLIGHT_CYCLES = 4'd10;

    // Channels whose stage E result comes one cycle after the others.
    localparam [3:0] SECOND_SLOT = (LANES == 4) ? 4'b0000 : (LANES == 3) ? 4'b1000 : 4'b1010;

    assign scan_out = 2'b00;

    // INPUT REGISTERS
    reg        valid_in;
    reg        dp_clear;
    reg        clear_start;
    reg        clear_start_buffer;
    reg [31:0] code;
    reg [31:0] next_code;
    reg        buffer_in;
    reg        buffer_notice;
    wire       crossing_clk;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            dp_clear <= 1'b0;
            clear_start <= 1'b0;
            clear_start_buffer <= 1'b0;
            buffer_notice <= 1'b0;
        end else begin
            valid_in <= smp_valid & ~smp_dp_clear;
            dp_clear <= smp_dp_clear;
            buffer_notice <= smp_buffer & ~smp_dp_clear;
            clear_start <= smp_clear_start;
            clear_start_buffer <= smp_clear_buffer;
        end
    end

    // The codes stay in place until the next crossing, so that a shared lane can take its second channel a
    // cycle later.
    lumi_clock_gate u_crossing_gate (
        .clk         (clk_core),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gated_clk   (crossing_clk)
    );

    always @(posedge crossing_clk or negedge rst_n) begin
        if (!rst_n) begin
            code <= 32'd0;
            next_code <= 32'd0;
            buffer_in <= 1'b0;
        end else begin
            code <= smp_code;
            next_code <= smp_next;
            buffer_in <= smp_buffer;
        end
    end

    // ACTIVE BUFFER
    // smp_buffer carries the top's active buffer in every cycle, that of the crossing when smp_valid is high, so
    // the swap notice comes whether or not a crossing follows the swap. After a swap the old buffer still has
    // increments in flight, so its reads are refused until the count runs out.
    reg       active_buffer;
    reg [3:0] flight_count;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            active_buffer <= 1'b0;
            flight_count <= 4'd0;
        end else if (dp_clear) begin
            active_buffer <= 1'b0;
            flight_count <= 4'd0;
        end else begin
            active_buffer <= buffer_notice;
            if (buffer_notice != active_buffer) begin
                flight_count <= FLIGHT_CYCLES;
            end else if (flight_count != 4'd0) begin
                flight_count <= flight_count - 4'd1;
            end
        end
    end

    // CONTROL PIPELINE
    // Index 0 leaves the input register, 1 to 5 leave stages A to E. A shared lane sees each crossing twice,
    // in slot 0 and then slot 1.
    reg        valid_second;
    reg  [5:1] stage_valid;
    reg  [5:1] stage_slot;
    reg  [5:1] stage_buffer;
    wire [5:0] valid_at = {stage_valid, valid_in | valid_second};
    wire [5:0] slot_at = {stage_slot, valid_second};
    wire [5:0] buffer_at = {stage_buffer, buffer_in};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            valid_second <= 1'b0;
            stage_valid <= 5'd0;
            stage_slot <= 5'd0;
            stage_buffer <= 5'd0;
        end else begin
            valid_second <= SHARED_LANES & valid_in & ~dp_clear;
            stage_valid <= dp_clear ? 5'd0 : valid_at[4:0];
            stage_slot <= slot_at[4:0];
            stage_buffer <= buffer_at[4:0];
        end
    end

    // BUS AND REGISTERS
    wire [3:0]  hist_shift;
    wire [5:0]  window_low;
    wire [5:0]  window_high;
    wire [39:0] pedestal;
    wire [47:0] gain;
    wire [63:0] threshold;
    wire [3:0]  table_write;
    wire [5:0]  table_write_index;
    wire [5:0]  table_write_data;
    wire [5:0]  table_read_index;
    wire        table_read_slot;
    wire [1:0]  hist_read;
    wire [9:0]  hist_address;
    wire [1:0]  hist_slot_free;
    wire [63:0] hist_data;
    wire [1:0]  hist_blocked;
    wire [1:0]  write_busy;
    wire        clear_write;
    wire [9:0]  clear_address;
    wire        init_busy;
    wire        clear_busy;
    wire        clear_buffer;
    wire [15:0] energy [0:3];
    wire        over [0:3];
    wire [5:0]  phase [0:3];

    // HISTOGRAM READ BLOCKING
    wire hist_unavailable = dp_clear | init_busy | (flight_count != 4'd0);

    assign hist_blocked[0] = hist_unavailable | ~active_buffer | (clear_busy & ~clear_buffer);
    assign hist_blocked[1] = hist_unavailable | active_buffer | (clear_busy & clear_buffer);

    lumi_quad_bus u_bus (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .axi_phase         (axi_phase),
        .scan_en           (scan_en),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .hist_shift        (hist_shift),
        .window_low        (window_low),
        .window_high       (window_high),
        .pedestal          (pedestal),
        .gain              (gain),
        .threshold         (threshold),
        .table_write       (table_write),
        .table_write_index (table_write_index),
        .table_write_data  (table_write_data),
        .table_read_index  (table_read_index),
        .table_read_slot   (table_read_slot),
        .table_slot_free   (~valid_at[4]),
        .table_data        ({phase[3], phase[2], phase[1], phase[0]}),
        .hist_read         (hist_read),
        .hist_address      (hist_address),
        .hist_slot_free    (hist_slot_free),
        .hist_data         (hist_data),
        .hist_blocked      (hist_blocked),
        .init_busy         (init_busy),
        .clear_busy        (clear_busy),
        .clear_buffer      (clear_buffer),
        .active_buffer     (active_buffer)
    );

    // CHANNEL PAIRS
    // SRAM 0 holds channels 0 and 1, SRAM 1 channels 2 and 3. With three lanes only the second pair shares one.
    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            lumi_quad_pair #(
                .PARALLEL ((pair == 0) ? (LANES >= 3) : (LANES == 4))
            ) u_pair (
                .clk_core          (clk_core),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .dp_clear          (dp_clear),
                .slot              (slot_at),
                .valid             (valid_at[5:4]),
                .buffer            (buffer_at[5:4]),
                .code              (code[16*pair +: 16]),
                .next_code         (next_code[16*pair +: 16]),
                .pedestal          (pedestal[20*pair +: 20]),
                .gain              (gain[24*pair +: 24]),
                .threshold         (threshold[32*pair +: 32]),
                .hist_shift        (hist_shift),
                .table_write       (table_write[2*pair +: 2]),
                .table_write_index (table_write_index),
                .table_write_data  (table_write_data),
                .table_read_index  (table_read_index),
                .table_read_slot   (table_read_slot),
                .energy_even       (energy[2*pair]),
                .energy_odd        (energy[2*pair+1]),
                .over_even         (over[2*pair]),
                .over_odd          (over[2*pair+1]),
                .phase_even        (phase[2*pair]),
                .phase_odd         (phase[2*pair+1]),
                .host_read         (hist_read[pair]),
                .host_address      (hist_address),
                .slot_free         (hist_slot_free[pair]),
                .read_data         (hist_data[32*pair +: 32]),
                .clear_write       (clear_write),
                .clear_address     (clear_address),
                .write_busy        (write_busy[pair])
            );
        end
    endgenerate

    // CLEAR ENGINE
    lumi_quad_clear u_clear (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .dp_clear     (dp_clear),
        .start        (clear_start),
        .start_buffer (clear_start_buffer),
        .slot_free    (~|write_busy),
        .write        (clear_write),
        .address      (clear_address),
        .init_busy    (init_busy),
        .busy         (clear_busy),
        .buffer       (clear_buffer)
    );

    // HITS
    reg  [3:0]  hits;
    reg  [17:0] first_energy;
    reg  [17:0] second_energy;
    integer     channel;

    always @(*) begin
        first_energy = 18'd0;
        second_energy = 18'd0;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            hits[channel] = over[channel] && (phase[channel] >= window_low) && (phase[channel] <= window_high);
            if (SECOND_SLOT[channel]) begin
                second_energy = second_energy + (hits[channel] ? {2'd0, energy[channel]} : 18'd0);
            end else begin
                first_energy = first_energy + (hits[channel] ? {2'd0, energy[channel]} : 18'd0);
            end
        end
    end

    // SUMMARY
    generate
        if (SHARED_LANES) begin : g_two_slots
            // Slot 1 always follows slot 0 by one cycle, so the partial sum needs no enable.
            reg [17:0] partial_energy;
            reg [3:0]  partial_hits;
            wire       last_slot = valid_at[5] & slot_at[5];

            always @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    partial_energy <= 18'd0;
                    partial_hits <= 4'd0;
                    sum_valid <= 1'b0;
                    sum_energy <= 18'd0;
                    sum_hits <= 4'd0;
                end else begin
                    partial_energy <= first_energy;
                    partial_hits <= hits & ~SECOND_SLOT;
                    sum_valid <= last_slot & ~dp_clear;
                    if (last_slot) begin
                        sum_energy <= partial_energy + second_energy;
                        sum_hits <= partial_hits | (hits & SECOND_SLOT);
                    end
                end
            end
        end else begin : g_one_slot
            always @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    sum_valid <= 1'b0;
                    sum_energy <= 18'd0;
                    sum_hits <= 4'd0;
                end else begin
                    sum_valid <= valid_at[5] & ~dp_clear;
                    if (valid_at[5]) begin
                        sum_energy <= first_energy;
                        sum_hits <= hits;
                    end
                end
            end
        end
    endgenerate

endmodule
