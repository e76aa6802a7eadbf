Lane: scan inputs left open
===========================

The scan step swaps every DFFHQNx1 to x3 for the SDFHx of the same drive and
ties SE to ``scan_en``. At first it left SI open until the chains are
stitched. Global placement then stopped in its constraint check:

::

  Warning: There are 1617 unconstrained endpoints.
    u_window.held_address[58]$_DFF_P_/SI
    ...
  Error: global_place.tcl, 6 check_setup failed

An open SI has a setup check but no arrival, so each one is an unconstrained
endpoint. We now connect SI to the flop's own QN net. Each flop shifts its
own output until stitching replaces these connections, and the path from QN
to SI of one flop is short and harmless for setup and hold. The floorplan
check recognizes this state, through port buffers too, and reports the chains
as not stitched yet.

============================  ======  =====
figure                        before  after
============================  ======  =====
unconstrained endpoints       1617    0
global placement              stops   runs
============================  ======  =====
