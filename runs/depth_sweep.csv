# made by scripts/depth_sweep.sh from rtl at commit aefaafd
update_queue_depth,pull_edges_per_kcycle,crowded_edges_per_kcycle,bench
4,5148,2009,PASS
8,5148,2074,PASS
14,5148,2178,PASS
16,5148,2220,PASS
