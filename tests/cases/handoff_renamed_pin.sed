# srv_out_ready renamed in the abstract
s/\<srv_out_ready\>/srv_out_rdy/g
