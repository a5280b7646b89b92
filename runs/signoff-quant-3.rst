==========================================
S5: ``quant`` signed off at its new outline
==========================================

The partition was rebuilt for the 3,050 um die (run R4): 625.44 x 952.56 um
at 53% of its first synthesis, spectrum pins on the east edge, 10 x 20 um
halos around the spectrum stores, and the ECO stage, which found nothing to
change. Its GDS now carries its own fill of Activ, GatPoly and Metal1 to
Metal4 (flow/common/fill.sh, runs/fill.rst). ``make LEVEL=quant final
abstract`` and then ``signoff run signoff/quant.toml -j 6 --record`` ran on
it, in func and shift at all three corners, 22 minutes in all.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 466 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  rtl          7 of 7 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 1344 s
   SIGNOFF PASS quant: 28 passed; not applicable: frozen, rebuilt, levels,
         goals, faults, record

.. table:: Main figures, before (S2) and after

   ===============================  ==============  ==============
   figure                           S2              S5
   ===============================  ==============  ==============
   verdict                          PASS            PASS
   die                              665 x 915 um    625 x 953 um
   setup slack, slow corner         +1.280 ns       +1.281 ns
   hold slack, fast corner          +0.123 ns       +0.128 ns
   clock latency / skew             1.214 / 0.102   1.093 / 0.097
   placed cells                     14,509          14,438
   power (workload)                 4.49 mW         4.27 mW
   static IR drop                   0.037%          0.049% (limit 1%)
   DRC                              0               0, with fill
   lines / branches covered         98.8 / 97.7%    98.8 / 97.7%
   mutants caught, all / control    96.7 / 80%      96.7 / 80%
   ===============================  ==============  ==============

The worst setup path runs into the lanes' products, as before. The partition
passes DRC with its fill, but sign-off does not judge density at this level
(its report notes that density was not checked), so the fill's coverage is
judged on the whole die in the chip's run.
