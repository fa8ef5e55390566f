# Drop the reset of s_axi_bvalid, the first assignment of 0 in nlc_regs
0,/s_axi_bvalid <= 1'b0;/{/s_axi_bvalid <= 1'b0;/d}
