DHCP snooping engine
====================

The ``dse`` block snoops DHCPv4 and DHCPv6 frames for one subscriber-port group
of an IPoE BNG, adds relay information to upstream requests, learns bindings
from the server's answers and serves them to the data plane through a
source-guard lookup port. It is one flat block on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   protocol_model
   design_review
   integration
