// =============================================================================
// net_memory_stub.v  Burst port memory for the host link testbenches
// =============================================================================
`timescale 1ps/1ps

module net_memory_stub #(
    parameter WORDS_LOG2 = 20
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        slow,
    input  wire        hold,

    input  wire        req_valid,
    output reg         req_ready,
    input  wire        req_write,
    input  wire [20:0] req_address,
    output reg         wdata_ready,
    input  wire [31:0] wdata,
    input  wire [3:0]  wmask,
    output reg         rdata_valid,
    output reg  [31:0] rdata,
    output wire        write_done
);

    reg [31:0] memory [0:(1 << WORDS_LOG2)-1];

    integer errors       = 0;
    integer bursts_done  = 0;
    integer seed         = 5;

    // -------------------------------------------------------------------------
    // Request queue
    // -------------------------------------------------------------------------
    reg  [21:0] queue [0:7];
    integer     queue_write = 0;
    integer     queue_read  = 0;

    always @(*) begin
        req_ready = !reset && !hold && (queue_write - queue_read < 8);
    end

    always @(posedge clock)
        if (req_valid && req_ready) begin
            queue[queue_write % 8] <= {req_write, req_address};
            queue_write <= queue_write + 1;
        end

    // -------------------------------------------------------------------------
    // Service, one burst at a time in order
    // -------------------------------------------------------------------------
    reg [15:0] done_shift = 16'd0;
    reg        last_beat  = 1'b0;
    assign write_done = slow ? done_shift[12] : done_shift[2];

    integer    beat;
    integer    wait_cycles;
    reg [21:0] current;
    reg [WORDS_LOG2-1:0] word_address;

    always @(posedge clock)
        done_shift <= {done_shift[14:0], last_beat};

    initial begin
        wdata_ready = 1'b0;
        rdata_valid = 1'b0;
        rdata       = 32'd0;
        forever begin
            @(posedge clock);
            #1;
            wdata_ready = 1'b0;
            rdata_valid = 1'b0;
            last_beat   = 1'b0;
            if (queue_write != queue_read) begin
                current = queue[queue_read % 8];
                queue_read = queue_read + 1;
                wait_cycles = slow ? ({$random(seed)} % 12) : 0;
                repeat (wait_cycles) @(posedge clock);
                #1;
                for (beat = 0; beat < 8; beat = beat + 1) begin
                    while (slow && ({$random(seed)} % 4) == 0) begin
                        wdata_ready = 1'b0;
                        rdata_valid = 1'b0;
                        @(posedge clock);
                        #1;
                    end
                    word_address = {current[WORDS_LOG2-4:0], 3'd0} + beat;
                    if (current[21]) begin
                        wdata_ready = 1'b1;
                        rdata_valid = 1'b0;
                    end else begin
                        wdata_ready = 1'b0;
                        rdata_valid = 1'b1;
                        rdata       = memory[word_address];
                    end
                    @(posedge clock);
                    if (current[21]) begin
                        if (^wdata === 1'bx) begin
                            $display("MEMORY ERROR %0t: unknown write data", $time);
                            errors = errors + 1;
                        end
                        if (wmask[0]) memory[word_address][7:0]   = wdata[7:0];
                        if (wmask[1]) memory[word_address][15:8]  = wdata[15:8];
                        if (wmask[2]) memory[word_address][23:16] = wdata[23:16];
                        if (wmask[3]) memory[word_address][31:24] = wdata[31:24];
                    end
                    #1;
                end
                wdata_ready = 1'b0;
                rdata_valid = 1'b0;
                last_beat   = current[21];
                bursts_done = bursts_done + 1;
                @(posedge clock);
                #1 last_beat = 1'b0;
            end
        end
    end

endmodule
