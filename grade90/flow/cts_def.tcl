# Clock nets and their rules as the tree stage left them, against which the
# clock report checks the routed design

read_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
