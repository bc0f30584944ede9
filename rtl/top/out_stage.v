// Output stage (interface specification, sections 6.2 and 6.3): a queue of
// 32 samples, a staging register and the output register at the beam_*
// pins.
//
// Admission (the drop rule). used = queued + reserved entries. At a line's
// first sample (k = 0, beam 0) the line is kept if NB entries are free
// beyond used, and then NB entries are reserved for its beam_last samples;
// otherwise the whole line is dropped. A kept sample that is not a
// beam_last sample enters if an entry is free beyond used; a beam_last
// sample of a kept line always enters, into its reserved entry. Samples
// arrive at most one every 8 cycles, and a queued sample moves on within
// two cycles when the staging register is free, so the counts seen by a
// sample are those of section 6.3.
//
// Port. The output register loads when it is empty or the sample is taken:
// load = !beam_valid | beam_ready, one gate from beam_ready to the load
// enable of the 22 output flops. Everything else works on registered
// signals: ready_q, valid_q and stg_q record the last cycle's beam_ready,
// beam_valid and staging state, from which the staging logic learns one
// cycle late that its sample has moved to the output register (moved). Its
// sample is then no longer offered (stg_eff low), and the queue refills it.
// With beam_ready high, a sample moves from the queue to the pins in three
// cycles, and the queue drains at one sample every two cycles.
//
// beam_valid is cleared asynchronously by the core reset (section 7: low
// from the assertion); arst_n is released before rst_n, while the staging
// register is still empty.
`include "rxbf_defs.vh"

module out_stage (
    input  wire        clk,
    input  wire        rst_n,       // core reset, synchronous use
    input  wire        arst_n,      // core reset, asserted asynchronously, released earlier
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
    localparam EW    = 21;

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

    // ------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------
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

    always @(posedge clk) begin
        if (enq) begin
            mem[wptr] <= {in_last, in_beam, in_data};
        end
    end

    // ------------------------------------------------------------------
    // Queue to staging register
    // ------------------------------------------------------------------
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

    // Reset to zero so that the output register never holds unknown data.
    always @(posedge clk) begin
        if (!rst_n) begin
            stg_entry <= {EW{1'b0}};
        end else if (deq) begin
            stg_entry <= mem[rptr];
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------
    assign load = ~beam_valid | beam_ready;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            beam_valid <= 1'b0;
        end else if (load) begin
            beam_valid <= stg_eff;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            beam_last  <= stg_entry[20];
            beam_index <= stg_entry[19:16];
            beam_data  <= stg_entry[15:0];
        end
    end

    // The reservation guarantees room for every beam_last sample.
    always @(posedge clk) begin
        if (rst_n && enq) begin
            assert (queued != DEPTH);
        end
    end

endmodule
