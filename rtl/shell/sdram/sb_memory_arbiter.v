// =============================================================================
// sb_memory_arbiter.v  Two-port burst arbiter with host frame service
// =============================================================================
// Port 0 is the speed bridge, port 1 the host link engine.

module sb_memory_arbiter #(
    parameter FRAME_BURSTS = 46
) (
    input  wire        clock,
    input  wire        reset,

    // bridge port
    input  wire        bridge_req_valid,
    output wire        bridge_req_ready,
    input  wire        bridge_req_write,
    input  wire [20:0] bridge_req_address,
    output wire        bridge_wdata_ready,
    input  wire [31:0] bridge_wdata,
    input  wire [3:0]  bridge_wmask,
    output wire        bridge_rdata_valid,
    output wire [31:0] bridge_rdata,
    output wire        bridge_write_done,

    // host port
    input  wire        host_req_valid,
    output wire        host_req_ready,
    input  wire        host_req_write,
    input  wire [20:0] host_req_address,
    output wire        host_wdata_ready,
    input  wire [31:0] host_wdata,
    input  wire [3:0]  host_wmask,
    output wire        host_rdata_valid,
    output wire [31:0] host_rdata,
    output wire        host_write_done,
    input  wire        host_frame_pending,

    // controller
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [20:0] req_address,
    output wire        req_port,
    input  wire        wdata_ready,
    input  wire        wdata_port,
    output wire [31:0] wdata,
    output wire [3:0]  wmask,
    input  wire        rdata_valid,
    input  wire        rdata_port,
    input  wire [31:0] rdata,
    input  wire        write_done,
    input  wire        write_done_port
);

    // -------------------------------------------------------------------------
    // Host request slice
    // -------------------------------------------------------------------------
    // The host link sits at the far side of the device, so its requests enter
    // through a register slice whose ready is a flop. The controller's accept
    // then ends at the slice and never crosses to the host side. The frame
    // flag is registered with it to stay in step with the requests.
    wire        host_valid;
    wire        host_ready;
    wire        host_write;
    wire [20:0] host_address;
    reg         host_frame;

    sb_request_slice #(.WIDTH(22)) u_host_slice (
        .clock     (clock),
        .reset     (reset),
        .in_valid  (host_req_valid),
        .in_ready  (host_req_ready),
        .in_data   ({host_req_write, host_req_address}),
        .out_valid (host_valid),
        .out_ready (host_ready),
        .out_data  ({host_write, host_address})
    );

    always @(posedge clock or posedge reset)
        if (reset)
            host_frame <= 1'b0;
        else
            host_frame <= host_frame_pending;

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------
    // Round robin by burst. A pending host frame takes up to FRAME_BURSTS
    // bursts in a row, after which the bridge gets one grant before another
    // frame can start, so the bridge is never starved. The host link leaves
    // gaps of a few cycles between the bursts of a frame while its prefetch
    // refills. A gap is given only to a bridge write, which needs no bus
    // turnaround, and the frame goes on; it ends after FRAME_BURSTS host
    // bursts or FRAME_IDLE cycles without a host request. A frame that ended
    // at the first gap fell back to alternation, and the host link lost line
    // rate under a tile job's reads.
    localparam [3:0] FRAME_IDLE = 4'd15;

    reg        last_port;
    reg        frame_active;
    reg  [5:0] frame_left;
    reg  [3:0] frame_idle;

    wire start_frame = host_frame && host_valid && !frame_active &&
                       !(last_port && bridge_req_valid);
    wire gap_write   = frame_active && !host_valid && bridge_req_valid && bridge_req_write;
    wire host_turn   = frame_active ? !gap_write :
                       start_frame || (host_valid && (!bridge_req_valid || !last_port));
    wire grant_host  = host_turn;
    wire grant_valid = grant_host ? host_valid : bridge_req_valid;
    wire accepted    = grant_valid && req_ready;
    wire host_taken  = accepted && grant_host;

    assign req_valid   = grant_valid;
    assign req_write   = grant_host ? host_write   : bridge_req_write;
    assign req_address = grant_host ? host_address : bridge_req_address;
    assign req_port    = grant_host;

    assign bridge_req_ready = req_ready && !grant_host;
    assign host_ready       = req_ready && grant_host;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            last_port    <= 1'b0;
            frame_active <= 1'b0;
            frame_left   <= 6'd0;
            frame_idle   <= 4'd0;
        end else begin
            if (accepted)
                last_port <= grant_host;

            if (host_valid || !frame_active)
                frame_idle <= 4'd0;
            else
                frame_idle <= frame_idle + 4'd1;

            if (frame_active && ((host_taken && frame_left == 6'd1) || frame_idle == FRAME_IDLE)) begin
                frame_active <= 1'b0;
            end else if (start_frame && accepted) begin
                frame_active <= FRAME_BURSTS > 1;
                frame_left   <= FRAME_BURSTS - 1;
            end else if (frame_active && host_taken) begin
                frame_left   <= frame_left - 6'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Data steering
    // -------------------------------------------------------------------------
    assign wdata              = wdata_port ? host_wdata : bridge_wdata;
    assign wmask              = wdata_port ? host_wmask : bridge_wmask;
    assign bridge_wdata_ready = wdata_ready && !wdata_port;
    assign host_wdata_ready   = wdata_ready && wdata_port;

    assign bridge_rdata_valid = rdata_valid && !rdata_port;
    assign host_rdata_valid   = rdata_valid && rdata_port;
    assign bridge_rdata       = rdata;
    assign host_rdata         = rdata;

    assign bridge_write_done  = write_done && !write_done_port;
    assign host_write_done    = write_done && write_done_port;

endmodule
