set setup_wns -0.1200
set hold_wns -0.3000
