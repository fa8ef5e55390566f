# Drop the reset of bvalid_q, the first assignment of 0 in nlc_regs
0,/bvalid_q <= 1'b0;/{/bvalid_q <= 1'b0;/d}
