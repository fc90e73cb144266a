// Sizing shared by every level
`ifndef HJ_PARAMS_VH
`define HJ_PARAMS_VH
`define HJ_WAYS 5
`define HJ_LANES 8
`endif
