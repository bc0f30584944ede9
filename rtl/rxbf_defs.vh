// ============================================================================
// rxbf_defs.vh: sizes and fixed encodings of the design
// ============================================================================
`ifndef RXBF_DEFS_VH
`define RXBF_DEFS_VH

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------
// The only sizing value, 6 to 8, read by every module without a parameter
// override. 7 follows the size rule of the specification, section 19.
`define RXBF_NUM_BEAMS        7
`define RXBF_LANES            (2 * `RXBF_NUM_BEAMS)

// Beams per focus table
`define RXBF_BEAMS_T0         (`RXBF_NUM_BEAMS / 2)
`define RXBF_BEAMS_T1         (`RXBF_NUM_BEAMS - `RXBF_BEAMS_T0)

// ----------------------------------------------------------------------------
// Code limits
// ----------------------------------------------------------------------------
// Lag limits in samples
`define RXBF_LAG_MIN          11'd80
`define RXBF_LAG_MAX          11'd2000

// Largest window offset
`define RXBF_OFFSET_MAX       6'd40

// Rate 1.0, 16 fraction bits
`define RXBF_RATE_ONE         17'h10000

// Preload idle frames
`define RXBF_PRELOAD_FRAMES   8

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
// Opcodes, header bits 31:24
`define RXBF_OP_LINE          8'h01
`define RXBF_OP_FOCUS_WR      8'h02
`define RXBF_OP_COEF_WR       8'h03
`define RXBF_OP_BANK_SWAP     8'h04

// Payload lengths
`define RXBF_LEN_LINE         8'd4
`define RXBF_LEN_FOCUS_WR     8'd8
`define RXBF_LEN_COEF_WR      8'd8
`define RXBF_LEN_BANK_SWAP    8'd0

// ----------------------------------------------------------------------------
// Scan and output
// ----------------------------------------------------------------------------
// Scan chains per partition, top and chip
`define RXBF_GROUP_CHAINS     8
`define RXBF_TOP_CHAINS       8
`define RXBF_SCAN_CHAINS      40

// Output queue entries
`define RXBF_OUT_DEPTH        32

`endif
