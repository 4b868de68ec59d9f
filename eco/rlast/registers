u_axi_rd.err_axi
