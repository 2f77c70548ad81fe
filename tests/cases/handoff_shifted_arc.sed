# Setup of srv_in_valid (rising data) to clk_core with its whole
# nanoseconds replaced by 7, several nanoseconds from flat timing
/pin("srv_in_valid")/,/^    }/{
    /timing_type : setup_rising/,/}/s/values("-\{0,1\}[0-9]*\./values("7./
}
