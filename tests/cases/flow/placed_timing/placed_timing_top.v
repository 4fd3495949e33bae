// =============================================================================
// placed_timing_top.v      Spread register stations for net delay fitting
// =============================================================================

module placed_timing_top (
    input  wire       clock_a,
    input  wire       clock_b,
    input  wire       serial_in,
    output reg  [3:0] result
);

    localparam STATIONS = 8;
    localparam WIDTH    = 16;

    // Source in clock_a
    reg [31:0] lfsr = 32'h1;
    always @(posedge clock_a)
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0] ^ serial_in};

    // Stations, each a register bank behind three LUT levels
    wire [WIDTH-1:0] station_q [0:STATIONS];
    assign station_q[0] = lfsr[WIDTH-1:0];

    genvar s, b;
    generate
        for (s = 0; s < STATIONS; s = s + 1) begin : station
            wire [WIDTH-1:0] level_1;
            wire [WIDTH-1:0] level_2;
            wire [WIDTH-1:0] level_3;
            reg  [WIDTH-1:0] q = {WIDTH{1'b0}};

            // LUT4 cells are instantiated so that synthesis keeps three levels.
            for (b = 0; b < WIDTH; b = b + 1) begin : bit_logic
                LUT4 #(.INIT(16'h6A6A)) lut_1 (
                    .A(station_q[s][b]), .B(station_q[s][(b + 1) % WIDTH]),
                    .C(station_q[s][(b + 5) % WIDTH]), .D(1'b0), .Z(level_1[b]));
                LUT4 #(.INIT(16'h9696)) lut_2 (
                    .A(level_1[b]), .B(level_1[(b + 3) % WIDTH]),
                    .C(station_q[s][(b + 7) % WIDTH]), .D(1'b0), .Z(level_2[b]));
                LUT4 #(.INIT(16'hAEAE)) lut_3 (
                    .A(level_2[b]), .B(level_2[(b + 2) % WIDTH]),
                    .C(level_1[(b + 9) % WIDTH]), .D(1'b0), .Z(level_3[b]));
            end

            always @(posedge clock_a)
                q <= level_3;
            assign station_q[s + 1] = q;
        end
    endgenerate

    // Carry chain across two stations
    reg [WIDTH-1:0] sum = {WIDTH{1'b0}};
    always @(posedge clock_a)
        sum <= station_q[STATIONS] + station_q[STATIONS / 2];

    // Crossing into clock_b
    reg [WIDTH-1:0] cross_meta = {WIDTH{1'b0}};
    reg [WIDTH-1:0] cross_b    = {WIDTH{1'b0}};
    always @(posedge clock_b) begin
        cross_meta <= sum;
        cross_b    <= cross_meta;
    end

    // Block RAM and multiplier in clock_b
    reg  [8:0]       address = 9'd0;
    reg  [WIDTH-1:0] memory [0:511];
    reg  [WIDTH-1:0] read_data = {WIDTH{1'b0}};
    reg  [WIDTH-1:0] factor_a = {WIDTH{1'b0}};
    reg  [WIDTH-1:0] factor_b = {WIDTH{1'b0}};
    reg  [31:0]      product = 32'd0;
    always @(posedge clock_b) begin
        address <= address + 9'd1;
        memory[address] <= cross_b;
        read_data <= memory[address ^ 9'h155];
        factor_a <= read_data;
        factor_b <= cross_b;
        product <= factor_a * factor_b;
        result <= {^product[31:24], ^product[23:16], ^product[15:8], ^product[7:0]};
    end

endmodule
