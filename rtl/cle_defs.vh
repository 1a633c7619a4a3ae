// Shared sizes and micro-operation field positions of Tinian-CLE.
`ifndef CLE_DEFS_VH
`define CLE_DEFS_VH

`ifndef CLE_MACS_PER_SLICE
`define CLE_MACS_PER_SLICE 2
`endif

// MICRO-OPERATION
`define UOP_W        114
`define UOP_VOP      3:0
`define UOP_VD       6:4
`define UOP_VA       9:7
`define UOP_VB       12:10
`define UOP_FUNC     15:13
`define UOP_KIND     14:13
`define UOP_WIDTH    17:16
`define UOP_SAT      18
`define UOP_AMOUNT   23:19
`define UOP_IMM      55:24
`define UOP_BANK     58:56
`define UOP_ROW      67:59
`define UOP_TADDR    75:68
`define UOP_FIR_RD   76
`define UOP_SLOT     79:77
`define UOP_FIR_STEP 80
`define UOP_SIDX     84:81
`define UOP_ACC_FIRST 85
`define UOP_ACC_LAST 86
`define UOP_CORR     87
`define UOP_SCR_I    88
`define UOP_SCR_Q    89
`define UOP_OVSF     94:90
`define UOP_CLOSE    99:95
`define UOP_CEN      104:100
`define UOP_DRAIN    105
`define UOP_DRAIN_CH 108:106
`define UOP_RESTART  113:109

// VECTOR MICRO-OPERATION CODES
`define VOP_NOP    4'd0
`define VOP_VLD    4'd1
`define VOP_VST    4'd2
`define VOP_TLD    4'd3
`define VOP_TST    4'd4
`define VOP_TWR    4'd5
`define VOP_VMOVI  4'd6
`define VOP_VALU   4'd7
`define VOP_VSHIFT 4'd8
`define VOP_PSEND  4'd9
`define VOP_PRECV  4'd10
`define VOP_RSEND  4'd11
`define VOP_RRECV  4'd12

// OPERATION CODES
`define OP_NOP    4'h0
`define OP_VLD    4'h1
`define OP_VST    4'h2
`define OP_TLD    4'h3
`define OP_TST    4'h4
`define OP_TWR    4'h5
`define OP_VMOVI  4'h6
`define OP_VALU   4'h7
`define OP_VSHIFT 4'h8
`define OP_VPERM  4'h9
`define OP_VRED   4'hA
`define OP_FIR    4'hB
`define OP_WIN    4'hC
`define OP_CODE   4'hD
`define OP_VOUT   4'hE
`define OP_FENCE  4'hF

`endif
