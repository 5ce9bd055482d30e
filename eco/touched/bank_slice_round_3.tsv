instance	actions	master_before	master_after	moved_um
