// =============================================================================
// ooc_memory_core.v  Arbiter and controller for out-of-context timing
// =============================================================================

module ooc_memory_core (
    input  wire        clock,
    input  wire        reset,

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

    output wire [3:0]  phy_command,
    output wire [1:0]  phy_bank,
    output wire [12:0] phy_address,
    output wire [31:0] phy_dq_out,
    output wire [3:0]  phy_dqm,
    output wire [3:0]  phy_dq_release,
    input  wire [31:0] phy_dq_in,
    output wire        initialized
);

    wire        req_valid, req_ready, req_write, req_port;
    wire [20:0] req_address;
    wire        wdata_ready, wdata_port, rdata_valid, rdata_port, write_done, write_done_port;
    wire [31:0] wdata, rdata;
    wire [3:0]  wmask;

    sb_memory_arbiter u_arbiter (
        .clock (clock), .reset (reset),
        .bridge_req_valid (bridge_req_valid), .bridge_req_ready (bridge_req_ready),
        .bridge_req_write (bridge_req_write), .bridge_req_address (bridge_req_address),
        .bridge_wdata_ready (bridge_wdata_ready), .bridge_wdata (bridge_wdata),
        .bridge_wmask (bridge_wmask), .bridge_rdata_valid (bridge_rdata_valid),
        .bridge_rdata (bridge_rdata), .bridge_write_done (bridge_write_done),
        .host_req_valid (host_req_valid), .host_req_ready (host_req_ready),
        .host_req_write (host_req_write), .host_req_address (host_req_address),
        .host_wdata_ready (host_wdata_ready), .host_wdata (host_wdata),
        .host_wmask (host_wmask), .host_rdata_valid (host_rdata_valid),
        .host_rdata (host_rdata), .host_write_done (host_write_done),
        .host_frame_pending (host_frame_pending),
        .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write),
        .req_address (req_address), .req_port (req_port),
        .wdata_ready (wdata_ready), .wdata_port (wdata_port), .wdata (wdata), .wmask (wmask),
        .rdata_valid (rdata_valid), .rdata_port (rdata_port), .rdata (rdata),
        .write_done (write_done), .write_done_port (write_done_port)
    );

    sb_sdram_controller u_controller (
        .clock (clock), .reset (reset),
        .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write),
        .req_address (req_address), .req_port (req_port),
        .wdata_ready (wdata_ready), .wdata_port (wdata_port), .wdata (wdata), .wmask (wmask),
        .rdata_valid (rdata_valid), .rdata_port (rdata_port), .rdata (rdata),
        .write_done (write_done), .write_done_port (write_done_port),
        .phy_command (phy_command), .phy_bank (phy_bank), .phy_address (phy_address),
        .phy_dq_out (phy_dq_out), .phy_dqm (phy_dqm), .phy_dq_release (phy_dq_release),
        .phy_dq_in (phy_dq_in), .initialized (initialized)
    );

endmodule
