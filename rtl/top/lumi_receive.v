// ADC receive path: DDR capture, crossing FIFO into clk_core, read pacing and the link reset sequence.
module lumi_receive (
    input  wire         clk_adc,
    input  wire         adc_rst_n,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [63:0]  adc_data,
    input  wire         adc_orbit,
    input  wire         link_reset,
    output reg          pop_valid,
    output reg  [127:0] pop_codes,
    output reg          pop_marker,
    output reg          pop_framing_error,
    output reg          link_fault,
    output wire         link_up
);

    localparam HOLD  = 2'd0;  // link reset seen, waiting for the write side to enter reset
    localparam TRACK = 2'd1;  // read pointer follows the synchronized write pointer
    localparam WAIT  = 2'd2;  // waiting for 4 visible crossings
    localparam RUN   = 2'd3;

    reg  [1:0]   state;
    reg          write_release;
    wire         write_run;
    wire         write_rst_n;
    wire         write_up;

    wire [129:0] crossing;
    wire         crossing_valid;
    wire [3:0]   write_gray;
    wire [3:0]   write_gray_sync;
    wire [3:0]   write_binary_sync;
    wire         overflow_toggle;
    wire         overflow_sync;
    reg          overflow_seen;

    reg  [3:0]   read_binary;
    reg  [3:0]   read_gray;
    wire [3:0]   read_binary_next;
    wire [3:0]   visible;
    wire         start_pop;
    wire         run_pop;
    wire         pop;
    reg  [1:0]   pop_age;                 // cycles since the last pop, minus one, saturating
    wire         underflow;
    wire         overflow;
    wire [129:0] read_word;
    wire         pop_clock;

    genvar bit_index;

    // WRITE SIDE RESET
    // The write side leaves reset only when the read side releases it, in the link reset sequence and after rst_n.
    lumi_sync #(
        .RESET_VALUE (1'b0)
    ) u_write_run_sync (
        .clk   (clk_adc),
        .rst_n (adc_rst_n),
        .d     (write_release),
        .q     (write_run)
    );

    // TEST MODE BYPASS
    lumi_reset_mux u_write_reset_mux (
        .test_mode  (test_mode),
        .pin_rst_n  (adc_rst_n),
        .sync_rst_n (write_run),
        .rst_n      (write_rst_n)
    );

    // CAPTURE
    lumi_ddr_capture u_capture (
        .clk_adc        (clk_adc),
        .rst_n          (write_rst_n),
        .adc_data       (adc_data),
        .adc_orbit      (adc_orbit),
        .crossing       (crossing),
        .crossing_valid (crossing_valid)
    );

    // CROSSING STORE
    lumi_receive_fifo u_fifo (
        .clk_adc         (clk_adc),
        .rst_n           (write_rst_n),
        .scan_en         (scan_en),
        .write_valid     (crossing_valid),
        .write_word      (crossing),
        .read_gray       (read_gray),
        .write_gray      (write_gray),
        .overflow_toggle (overflow_toggle),
        .read_address    (read_binary[2:0]),
        .read_word       (read_word)
    );

    // WRITE SIDE INTO CLK_CORE
    lumi_sync #(
        .RESET_VALUE (1'b0)
    ) u_write_up_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (write_run),
        .q     (write_up)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
            lumi_sync #(
                .RESET_VALUE (1'b0)
            ) u_sync (
                .clk   (clk_core),
                .rst_n (core_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    lumi_sync #(
        .RESET_VALUE (1'b0)
    ) u_overflow_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    // FILL LEVEL
    assign write_binary_sync[3] = write_gray_sync[3];
    assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
    assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
    assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];

    assign visible = write_binary_sync - read_binary;

    // PACING
    assign start_pop = (state == WAIT) & (visible >= 4'd4);
    assign run_pop   = (state == RUN) & (pop_age != 2'd0) & (visible >= 4'd2);
    assign pop       = ~link_reset & (start_pop | run_pop);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pop_age <= 2'd0;
        end else if (pop) begin
            pop_age <= 2'd0;
        end else if (pop_age != 2'd3) begin
            pop_age <= pop_age + 2'd1;
        end
    end

    // LINK FAULTS
    // Crossings arrive 2 or 3 cycles apart, so a third cycle without a crossing to pop means the link ran dry.
    assign underflow = ~link_reset & (state == RUN) & (pop_age == 2'd2) & (visible < 4'd2);
    assign overflow  = ~link_reset & ((state == WAIT) | (state == RUN)) & (overflow_sync ^ overflow_seen);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_seen <= 1'b0;
            link_fault    <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
            link_fault    <= underflow | overflow;
        end
    end

    // LINK RESET SEQUENCE
    // The read pointer stays frozen until the write side is seen in reset, and from then on copies the synchronized
    // write pointer. A torn copy while that pointer falls to zero is harmless, because the write side holds its read
    // pointer synchronizers in reset. Later copies move by one Gray step at most, because the write side advances at
    // most once per clk_core cycle. The write side is released only once both pointers read zero, and the read side
    // starts from the copy when it sees the write side running, so only crossings written after that are popped.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state         <= HOLD;
            write_release <= 1'b0;
        end else begin
            case (state)
                HOLD: begin
                    if (!write_up) begin
                        state <= TRACK;
                    end
                end
                TRACK: begin
                    if (!write_release) begin
                        if ((write_gray_sync == 4'd0) && (read_gray == 4'd0) && !link_reset) begin
                            write_release <= 1'b1;
                        end
                    end else if (write_up) begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (link_reset) begin
                        state         <= HOLD;
                        write_release <= 1'b0;
                    end else if (start_pop) begin
                        state <= RUN;
                    end
                end
            endcase
        end
    end

    assign link_up = (state == RUN);

    // READ POINTER
    assign read_binary_next = read_binary + 4'd1;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (state == TRACK) begin
            read_binary <= write_binary_sync;
            read_gray   <= write_gray_sync;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // POPPED CROSSING
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= pop;
        end
    end

    lumi_clock_gate u_pop_clock_gate (
        .clk         (clk_core),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (pop_clock)
    );

    always @(posedge pop_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pop_codes         <= 128'd0;
            pop_marker        <= 1'b0;
            pop_framing_error <= 1'b0;
        end else begin
            pop_codes         <= read_word[127:0];
            pop_marker        <= read_word[129] & read_word[128];
            pop_framing_error <= read_word[129] ^ read_word[128];
        end
    end

endmodule
