// =============================================================================
// txg.v    Port list of a cut-down txg for the abstract check
// =============================================================================

module txg (clk,
    db_valid,
    m_axi_rd_arvalid,
    m_axis_tvalid,
    scan_in,
    scan_out);
 input clk;
 input db_valid;
 output m_axi_rd_arvalid;
 output m_axis_tvalid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _000001_;
endmodule
