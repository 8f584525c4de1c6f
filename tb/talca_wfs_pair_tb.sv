`define TALCA_PAIR
`include "talca_wfs_tb.sv"
