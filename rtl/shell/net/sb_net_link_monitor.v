// =============================================================================
// sb_net_link_monitor.v  Receive clock watchdog and link state
// =============================================================================

module sb_net_link_monitor #(
    parameter USE_INBAND_STATUS = 1,
    parameter SILENT_CYCLES     = 16,
    parameter HOLD_CYCLES       = 64
) (
    input  wire clock,
    input  wire reset,
    input  wire alive_toggle,
    input  wire inband_link_up,
    output reg  link_up,
    output reg  receive_reset_request
);

    wire toggle_synced;
    wire inband_synced;
    reg  toggle_seen;
    reg  [4:0] silent_count;
    reg  [6:0] hold_count;

    sb_sync #(.WIDTH(2)) u_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  ({inband_link_up, alive_toggle}),
        .data_out ({inband_synced, toggle_synced})
    );

    // RXC counts as running while the toggle keeps moving. A stopped RXC or
    // a link reported down holds the receive domain in reset, and every
    // reset lasts at least HOLD_CYCLES so the receive side sees it.
    wire running = silent_count < SILENT_CYCLES;
    wire healthy = running && (USE_INBAND_STATUS == 0 || inband_synced);

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            toggle_seen           <= 1'b0;
            silent_count          <= SILENT_CYCLES[4:0];
            hold_count            <= HOLD_CYCLES[6:0];
            link_up               <= 1'b0;
            receive_reset_request <= 1'b1;
        end else begin
            toggle_seen <= toggle_synced;
            if (toggle_synced != toggle_seen)
                silent_count <= 5'd0;
            else if (running)
                silent_count <= silent_count + 1'b1;

            if (!healthy)
                hold_count <= HOLD_CYCLES[6:0];
            else if (hold_count != 7'd0)
                hold_count <= hold_count - 1'b1;

            link_up               <= healthy && hold_count == 7'd0;
            receive_reset_request <= !healthy || hold_count != 7'd0;
        end
    end

endmodule
