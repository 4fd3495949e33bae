// =============================================================================
// flow_replicate_top.v     Wrapper placing the replication tile at u_tile
// =============================================================================

module flow_replicate_top (
    input  wire        clock,
    input  wire        reset,
    input  wire        clear,
    input  wire        enable_early,
    input  wire [1:0]  unit_request,
    input  wire [7:0]  data_in,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [35:0] read_data,
    output wire [31:0] observe
);

    flow_replicate_tile u_tile (
        .clock         (clock),
        .reset         (reset),
        .clear         (clear),
        .enable_early  (enable_early),
        .unit_request  (unit_request),
        .data_in       (data_in),
        .write_enable  (write_enable),
        .write_address (write_address),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .observe       (observe)
    );

endmodule
