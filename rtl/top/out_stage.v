// ============================================================================
// out_stage.v: output queue and beam port registers
// ============================================================================
`include "rxbf_defs.vh"

module out_stage (
    input  wire        clk,
    input  wire        rst_n,       // core reset, synchronous
    input  wire        arst_n,      // core reset, asynchronous, released earlier
    // filter output
    input  wire        in_valid,
    input  wire [15:0] in_data,
    input  wire [3:0]  in_beam,
    input  wire        in_last,
    input  wire        in_first,
    // port
    output reg  [15:0] beam_data,
    output reg  [3:0]  beam_index,
    output reg         beam_last,
    output reg         beam_valid,
    input  wire        beam_ready
);

    localparam NB    = `RXBF_NUM_BEAMS;
    localparam DEPTH = `RXBF_OUT_DEPTH;
    localparam EW    = 21;    // {last, beam, data}

    reg  [EW-1:0] mem [0:DEPTH-1];
    reg  [4:0]    wptr;
    reg  [4:0]    rptr;
    reg  [5:0]    queued;
    reg  [5:0]    reserved;
    reg           line_keep;
    reg           stg_v;
    reg  [EW-1:0] stg_entry;
    reg           ready_q;
    reg           valid_q;
    reg           stg_q;

    wire [5:0]    used;
    wire          keep_now;
    wire [5:0]    used_resv;
    wire          enq;
    wire          moved;
    wire          stg_eff;
    wire          deq;
    wire          load;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    // Drop rule
    assign used      = queued + reserved;
    assign keep_now  = in_first ? (used <= DEPTH - NB) : line_keep;
    assign used_resv = (in_first & keep_now) ? (used + NB) : used;
    assign enq       = in_valid & keep_now & (in_last | (used_resv <= DEPTH - 1));

    always @(posedge clk) begin
        if (!rst_n) begin
            line_keep <= 1'b0;
            reserved  <= 6'd0;
        end else if (in_valid) begin
            line_keep <= keep_now;
            reserved  <= reserved + ((in_first & keep_now) ? NB : 6'd0) - {5'd0, enq & in_last};
        end
    end

    // Queue write
    always @(posedge clk) begin
        if (enq) begin
            mem[wptr] <= {in_last, in_beam, in_data};
        end
    end

    // ------------------------------------------------------------------------
    // Queue to staging register
    // ------------------------------------------------------------------------
    // The staging logic sees the port only through ready_q, valid_q and
    // stg_q, so it learns one cycle late that its sample has moved on.
    assign moved   = (~valid_q | ready_q) & stg_q;
    assign stg_eff = stg_v & ~moved;
    assign deq     = ~stg_eff & (queued != 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            wptr    <= 5'd0;
            rptr    <= 5'd0;
            queued  <= 6'd0;
            stg_v   <= 1'b0;
            ready_q <= 1'b0;
            valid_q <= 1'b0;
            stg_q   <= 1'b0;
        end else begin
            if (enq) begin
                wptr <= wptr + 5'd1;
            end
            if (deq) begin
                rptr <= rptr + 5'd1;
            end
            queued  <= queued + {5'd0, enq} - {5'd0, deq};
            if (!stg_eff) begin
                stg_v <= deq;
            end
            ready_q <= beam_ready;
            valid_q <= beam_valid;
            stg_q   <= stg_eff;
        end
    end

    // Reset so that the output register never loads unknown data.
    always @(posedge clk) begin
        if (!rst_n) begin
            stg_entry <= {EW{1'b0}};
        end else if (deq) begin
            stg_entry <= mem[rptr];
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // beam_ready drives only this load enable, through one gate.
    assign load = ~beam_valid | beam_ready;

    // Low from the reset's assertion. arst_n is released two cycles before
    // rst_n, while the staging register is still empty.
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            beam_valid <= 1'b0;
        end else if (load) begin
            beam_valid <= stg_eff;
        end
    end

    // Port data
    always @(posedge clk) begin
        if (load) begin
            beam_last  <= stg_entry[20];
            beam_index <= stg_entry[19:16];
            beam_data  <= stg_entry[15:0];
        end
    end

    // Room for every beam_last sample
    always @(posedge clk) begin
        if (rst_n && enq) begin
            assert (queued != DEPTH);
        end
    end

endmodule
