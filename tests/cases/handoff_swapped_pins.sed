# srv_in_valid and srv_in_sof trade places in the abstract
s/\<srv_in_valid\>/srv_in_swapped/g
s/\<srv_in_sof\>/srv_in_valid/g
s/\<srv_in_swapped\>/srv_in_sof/g
