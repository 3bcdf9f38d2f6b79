Closure: port buffers
=====================

Run ``route-3`` left the eight ``scan_out`` ports driven straight from their
``test_mode`` gates.

::

    port_buffers  fail  8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

The scan stitch stage drove each port from an AND2x2 that gates the chain's
last stage with ``test_mode``. The stage now puts a BUFx4 between the gate and
the port (``scan_out_buffer_0`` to ``_7``), placed beside the pin with its
gate. In ``route-4`` the check passes.

::

    port_buffers  pass  0 ports meet logic with no buffer or pad between

The shift check on the routed netlist passes through all eight chains, with
the buffers in place.
