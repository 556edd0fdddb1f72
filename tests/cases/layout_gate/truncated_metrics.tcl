set drc_count 0
set wiring_faults 0
set unrouted_nets 0
set setup_wns_slow
