// Harmotome-RXBF: sizing and fixed encodings, read by every module.
// NUM_BEAMS is the only sizing parameter (6 to 8); the partitions are
// instantiated without a parameter override.
`ifndef RXBF_DEFS_VH
`define RXBF_DEFS_VH

// 7: the size rule of doc/specification.rst, section 19 (cells counted at the
// first synthesis and after the first hold repair; 7 comes nearest the
// planned 113,000 placed cells).
`define RXBF_NUM_BEAMS        7
// Lanes per partition: two channels a slot, each for every beam.
`define RXBF_LANES            (2 * `RXBF_NUM_BEAMS)
// Beams whose offsets live in focus table 0; the rest are in table 1.
`define RXBF_BEAMS_T0         (`RXBF_NUM_BEAMS / 2)
`define RXBF_BEAMS_T1         (`RXBF_NUM_BEAMS - `RXBF_BEAMS_T0)

// Line delay limits, in samples (interface specification, section Lines).
`define RXBF_LAG_MIN          11'd80
`define RXBF_LAG_MAX          11'd2000
// Largest window offset code; larger codes are taken as this one.
`define RXBF_OFFSET_MAX       6'd40
// Rate 1.0 in the 17-bit rate code (16 fraction bits).
`define RXBF_RATE_ONE         17'h10000
// Idle frames between a line's start frame and its first run frame.
`define RXBF_PRELOAD_FRAMES   8

// Command opcodes (header bits 31:24) and their payload lengths.
`define RXBF_OP_LINE          8'h01
`define RXBF_OP_FOCUS_WR      8'h02
`define RXBF_OP_COEF_WR       8'h03
`define RXBF_OP_BANK_SWAP     8'h04
`define RXBF_LEN_LINE         8'd4
`define RXBF_LEN_FOCUS_WR     8'd8
`define RXBF_LEN_COEF_WR      8'd8
`define RXBF_LEN_BANK_SWAP    8'd0

// Scan chains: eight per partition, eight for the top's own registers
// (chain 32 on clk_seq, chains 33 to 39 on clk_core).
`define RXBF_GROUP_CHAINS     8
`define RXBF_TOP_CHAINS       8
`define RXBF_SCAN_CHAINS      40

// Output queue depth (samples), not counting the output and staging registers.
`define RXBF_OUT_DEPTH        32

`endif
