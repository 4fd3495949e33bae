// =============================================================================
// sb_flash_master.v  SPI master for the configuration flash
// =============================================================================

module sb_flash_master (
    input  wire       clock,
    input  wire       reset,

    input  wire       select,
    input  wire       start,
    input  wire [7:0] write_data,
    output reg        busy,
    output reg  [7:0] read_data,

    output wire       flash_cs_n,
    output reg        flash_mosi,
    input  wire       flash_miso,
    output wire       flash_wp_n,
    output wire       flash_hold_n
);

    assign flash_cs_n   = !select;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // -------------------------------------------------------------------------
    // Bit timing, mem_clk / 4, mode 0
    // -------------------------------------------------------------------------
    // MISO is registered at the last edge of the clock high phase, the latest
    // point before the flash shifts on the falling edge, which leaves most of
    // a period for the clock and data paths through USRMCLK.
    reg       flash_clock;
    reg       miso_sample;
    reg [1:0] phase;
    reg [3:0] bit_count;
    reg [7:0] shift_out;
    reg [6:0] shift_in;

    always @(posedge clock)
        miso_sample <= flash_miso;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            busy        <= 1'b0;
            read_data   <= 8'd0;
            flash_clock <= 1'b0;
            flash_mosi  <= 1'b0;
            phase       <= 2'd0;
            bit_count   <= 4'd0;
            shift_out   <= 8'd0;
            shift_in    <= 7'd0;
        end else if (!busy) begin
            flash_clock <= 1'b0;
            if (start) begin
                busy       <= 1'b1;
                shift_out  <= {write_data[6:0], 1'b0};
                flash_mosi <= write_data[7];
                phase      <= 2'd1;
                bit_count  <= 4'd0;
            end
        end else begin
            phase <= phase + 1'b1;
            case (phase)
                2'd0: begin
                    flash_clock <= 1'b0;
                    shift_in    <= {shift_in[5:0], miso_sample};
                    bit_count   <= bit_count + 1'b1;
                    if (bit_count == 4'd7) begin
                        busy      <= 1'b0;
                        read_data <= {shift_in[6:0], miso_sample};
                    end else begin
                        flash_mosi <= shift_out[7];
                        shift_out  <= {shift_out[6:0], 1'b0};
                    end
                end
                2'd2:    flash_clock <= 1'b1;
                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Clock pin
    // -------------------------------------------------------------------------
    sb_usrmclk u_clock (
        .clock_out (flash_clock)
    );

endmodule
