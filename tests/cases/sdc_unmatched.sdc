# Functional constraints plus one that names a port the block does not have
source constraints/tuamotu_ct_func.sdc
set_false_path -to [get_ports dec_error]
