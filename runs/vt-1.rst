vt-1: LVT and SLVT mapping against LVT, RVT and SLVT
====================================================

Both runs took the same RTL (commit ae275f4) through synthesis and placement
with the same scripts. The only difference was the threshold flavours that
synthesis may map to. With RVT offered, ABC mapped about two thirds of the
logic to RVT, which is about a fifth slower than LVT at SS. The requirements
cap SLVT at 25% of cells and leave LVT open.

===========================  ==============  ==============
figure                       LVT, RVT, SLVT  LVT, SLVT
===========================  ==============  ==============
synthesized cells            73,183          73,092
placed setup WNS at SS       -173.2 ps       -146.1 ps
placed setup TNS at SS       -46,743 ps      -28,803 ps
placed hold WNS at FF        -10.1 ps        -12.9 ps
SLVT share after placement   10.5%           7.0%
cell area after placement    14,091 um2      13,906 um2
===========================  ==============  ==============

.. code-block:: text

   exp_base: Placed timing at ss: setup WNS -173.2 TNS -46742.8 ps, hold WNS 34.6 TNS 0.0 ps
   exp_lvt:  Placed timing at ss: setup WNS -146.1 TNS -28802.7 ps, hold WNS 26.0 TNS 0.0 ps

The worst paths were the same butterfly products in both runs, so the RTL
still has to be pipelined. We take LVT as the main flavour with SLVT where
repair needs it. The clock gates move to the LVT ICG cell with it. LVT leaks
more than RVT, which raises the idle power; the idle ratio is to be checked
on the routed design.
