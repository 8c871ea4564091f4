// Top registers, flags and the interrupt behind the register port of the internal bus.
module lumi_core_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_phase,

    // REGISTER PORT
    input  wire [17:0] s_reg_awaddr,
    input  wire        s_reg_awvalid,
    output reg         s_reg_awready,
    input  wire [31:0] s_reg_wdata,
    input  wire [3:0]  s_reg_wstrb,
    input  wire        s_reg_wvalid,
    output reg         s_reg_wready,
    output reg  [1:0]  s_reg_bresp,
    output reg         s_reg_bvalid,
    input  wire        s_reg_bready,
    input  wire [17:0] s_reg_araddr,
    input  wire        s_reg_arvalid,
    output reg         s_reg_arready,
    output reg  [31:0] s_reg_rdata,
    output reg  [1:0]  s_reg_rresp,
    output reg         s_reg_rvalid,
    input  wire        s_reg_rready,

    // CONFIGURATION
    output reg         dp_reset,
    output reg         link_reset,
    output reg         run,
    output reg  [11:0] bunch_offset,
    output reg  [12:0] period_orbits,
    output reg  [47:0] delays,           // channel c in bits 3c+2:3c
    output wire        release_write,
    output wire [15:0] release_number,

    // STATUS
    input  wire        locked,
    input  wire        accumulating,
    input  wire        link_up,
    input  wire        clear_busy,
    input  wire        init_done,
    input  wire        inactive_clean,
    input  wire        active_buffer,
    input  wire [15:0] period_number,
    input  wire [12:0] info_orbits,
    input  wire        info_link_error,
    input  wire [11:0] bunch,

    // FLAG EVENTS
    input  wire [6:0]  flag_set,
    output reg         irq
);

    localparam [1:0] OKAY   = 2'd0;
    localparam [1:0] SLVERR = 2'd2;
    localparam [1:0] DECERR = 2'd3;

    localparam [3:0] ID            = 4'd0;
    localparam [3:0] CONTROL       = 4'd1;
    localparam [3:0] STATUS        = 4'd2;
    localparam [3:0] FLAGS         = 4'd3;
    localparam [3:0] IRQ_ENABLE    = 4'd4;
    localparam [3:0] BUNCH_OFFSET  = 4'd5;
    localparam [3:0] PERIOD_ORBITS = 4'd6;
    localparam [3:0] DELAY_LO      = 4'd7;
    localparam [3:0] DELAY_HI      = 4'd8;
    localparam [3:0] PERIOD_NUMBER = 4'd9;
    localparam [3:0] RELEASE       = 4'd10;
    localparam [3:0] PERIOD_INFO   = 4'd11;
    localparam [3:0] SCRATCH       = 4'd12;
    localparam [3:0] BUNCH_COUNT   = 4'd13;
    localparam [3:0] REVISION      = 4'd14;

    // REVISION: the base layers' revision is fixed in the RTL, and the metal revision is drawn in metal from tie
    // cells, so that software can tell a metal-only change of the chip.
    localparam [7:0] BASE_REVISION = 8'd2;

    reg  [6:0]  flags;
    reg  [5:0]  irq_enable;
    reg  [31:0] scratch;
    wire [7:0]  metal_revision;

    lumi_metal_revision #(
        .VALUE (8'd0)
    ) u_metal_revision (
        .revision (metal_revision)
    );

    // WRITE DECODE
    wire [3:0]  write_index = s_reg_awaddr[5:2];
    wire        write_mapped = (s_reg_awaddr[15:6] == 10'd0) && (write_index <= REVISION);
    wire        write_full = (s_reg_wstrb == 4'hF);
    wire        write_offset_ok = dp_reset && (s_reg_wdata <= 32'd3563);
    wire        write_orbits_ok = dp_reset && (s_reg_wdata >= 32'd2) && (s_reg_wdata <= 32'd4096);
    reg         write_ok;

    always @(*) begin
        case (write_index)
            CONTROL:       write_ok = 1'b1;
            FLAGS:         write_ok = 1'b1;
            IRQ_ENABLE:    write_ok = 1'b1;
            BUNCH_OFFSET:  write_ok = write_offset_ok;
            PERIOD_ORBITS: write_ok = write_orbits_ok;
            DELAY_LO:      write_ok = 1'b1;
            DELAY_HI:      write_ok = 1'b1;
            RELEASE:       write_ok = 1'b1;
            SCRATCH:       write_ok = 1'b1;
            default:       write_ok = 1'b0;
        endcase
    end

    // The write takes effect at the edge that completes the address and data handshakes.
    wire        write_accept = axi_phase && s_reg_awready;
    wire        write_commit = write_accept && write_mapped && write_full && write_ok;

    // WRITE CHANNEL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_reg_awready <= 1'b0;
            s_reg_wready <= 1'b0;
            s_reg_bvalid <= 1'b0;
            s_reg_bresp <= OKAY;
        end else if (axi_phase) begin
            if (s_reg_awready) begin
                s_reg_awready <= 1'b0;
                s_reg_wready <= 1'b0;
                s_reg_bvalid <= 1'b1;
                if (!write_mapped) begin
                    s_reg_bresp <= DECERR;
                end else if (write_full && write_ok) begin
                    s_reg_bresp <= OKAY;
                end else begin
                    s_reg_bresp <= SLVERR;
                end
            end else if (s_reg_bvalid) begin
                if (s_reg_bready) begin
                    s_reg_bvalid <= 1'b0;
                end
            end else if (s_reg_awvalid && s_reg_wvalid) begin
                s_reg_awready <= 1'b1;
                s_reg_wready <= 1'b1;
            end
        end
    end

    // CONFIGURATION REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dp_reset <= 1'b0;
            link_reset <= 1'b0;
            run <= 1'b0;
            irq_enable <= 6'd0;
            bunch_offset <= 12'd0;
            period_orbits <= 13'd4096;
            delays <= 48'd0;
            scratch <= 32'd0;
        end else if (write_commit) begin
            case (write_index)
                CONTROL: begin
                    dp_reset <= s_reg_wdata[0];
                    link_reset <= s_reg_wdata[1];
                    run <= s_reg_wdata[2];
                end
                IRQ_ENABLE:    irq_enable <= s_reg_wdata[5:0];
                BUNCH_OFFSET:  bunch_offset <= s_reg_wdata[11:0];
                PERIOD_ORBITS: period_orbits <= s_reg_wdata[12:0];
                DELAY_LO:      delays[23:0] <= s_reg_wdata[23:0];
                DELAY_HI:      delays[47:24] <= s_reg_wdata[23:0];
                SCRATCH:       scratch <= s_reg_wdata;
                default: ;
            endcase
        end
    end

    assign release_write = write_commit && (write_index == RELEASE);
    assign release_number = s_reg_wdata[15:0];

    // FLAGS AND INTERRUPT
    // A flag set by hardware in the cycle of a clearing write stays set. FIFO_ERROR (bit 6) has no enable of its
    // own, since LINK_ERROR is set in the same cycle and carries the interrupt.
    wire [6:0]  flag_clear = (write_commit && (write_index == FLAGS)) ? s_reg_wdata[6:0] : 7'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 7'd0;
            irq <= 1'b0;
        end else begin
            flags <= (flags & ~flag_clear) | flag_set;
            irq <= |(flags[5:0] & irq_enable);
        end
    end

    // READ DECODE
    wire [3:0]  read_index = s_reg_araddr[5:2];
    wire        read_mapped = (s_reg_araddr[15:6] == 10'd0) && (read_index <= REVISION);
    reg  [31:0] read_value;

    always @(*) begin
        case (read_index)
            ID:            read_value = 32'h4C55_4D49;
            CONTROL:       read_value = {29'd0, run, link_reset, dp_reset};
            STATUS:        read_value = {25'd0, active_buffer, inactive_clean, init_done, clear_busy, link_up,
                                         accumulating, locked};
            FLAGS:         read_value = {25'd0, flags};
            IRQ_ENABLE:    read_value = {26'd0, irq_enable};
            BUNCH_OFFSET:  read_value = {20'd0, bunch_offset};
            PERIOD_ORBITS: read_value = {19'd0, period_orbits};
            DELAY_LO:      read_value = {8'd0, delays[23:0]};
            DELAY_HI:      read_value = {8'd0, delays[47:24]};
            PERIOD_NUMBER: read_value = {16'd0, period_number};
            PERIOD_INFO:   read_value = {15'd0, info_link_error, 3'd0, info_orbits};
            SCRATCH:       read_value = scratch;
            BUNCH_COUNT:   read_value = {15'd0, locked, 4'd0, bunch};
            REVISION:      read_value = {16'd0, BASE_REVISION, metal_revision};
            default:       read_value = 32'd0;
        endcase
    end

    // READ CHANNEL
    // RELEASE is write-only, so a read of it is refused like a write to a read-only register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_reg_arready <= 1'b0;
            s_reg_rvalid <= 1'b0;
            s_reg_rresp <= OKAY;
            s_reg_rdata <= 32'd0;
        end else if (axi_phase) begin
            if (s_reg_arready) begin
                s_reg_arready <= 1'b0;
                s_reg_rvalid <= 1'b1;
                if (!read_mapped) begin
                    s_reg_rresp <= DECERR;
                    s_reg_rdata <= 32'd0;
                end else if (read_index == RELEASE) begin
                    s_reg_rresp <= SLVERR;
                    s_reg_rdata <= 32'd0;
                end else begin
                    s_reg_rresp <= OKAY;
                    s_reg_rdata <= read_value;
                end
            end else if (s_reg_rvalid) begin
                if (s_reg_rready) begin
                    s_reg_rvalid <= 1'b0;
                end
            end else if (s_reg_arvalid) begin
                s_reg_arready <= 1'b1;
            end
        end
    end

endmodule
