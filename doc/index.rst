Mangrove-URE
============

Mangrove-URE is the upstream reassembly and protection-switching subsystem of a
16-port GPON OLT. It reassembles and checks the Ethernet frames that arrive in
GEM fragments from the framers, keeps the first copy of each frame that a
protected pair of ports carries, and delivers the frames to the packet buffer
manager in 128-bit words. It runs at 155.52 MHz in IHP SG13G2, as four hardened
partitions and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   recovery
   top_architecture
   top_engine_state
   top_shared_engine
   integration
   clock_figures
   eco
   signoff
   design_review

The specification gives the function, pipeline, floorplan, clocks, power, scan
and resets, with the sizes and margins derived. The interface gives what is seen
at the ports and registers, fully enough to verify from. The recovery chapter
gives the recovery protocol and its models. The three top architecture chapters
give organizations of the top around SRAM stores, with the engine state in
SRAM, and with shared recovery datapaths, each with its area against the 7 mm²
die. None of them is built. The integration chapter lists what the block needs from the chip, and the
clock figures give the flat clock arrivals of the release run. The ECO chapter
gives the way a small RTL fix is brought into the released top. The sign-off
chapter gives the checks that sign the design off, and the design review keeps
the faults found in the plan with their fixes and covering tests.
