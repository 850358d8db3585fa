Slice clock tree and routing trial (R1)
=======================================

To learn early whether the slice routes at its 54% start, the placed slice of
S3 was copied into a variant of its own and taken through the flow's clock
tree step (with the project's hooks of that time, which take the SRAM clock
pins off the net before the tree and join them after), global routing and
detailed routing, with stock settings otherwise and four threads. Nothing of
it is a hand-off result: the slice has no scan yet and the views were not
rewritten.

Global routing found no overflow, with at most a third of any layer used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              328860        105219           32.00%             0 /  0 /  0
   M3              354091        101876           28.77%             0 /  0 /  0
   M4              276012         48904           17.72%             0 /  0 /  0
   Total          1557851        297592           19.10%             0 /  0 /  0

Detailed routing ended clean after 31 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 174547 um.
   [INFO ANT-0002] Found 0 net violations.

Setup after global routing was -17.9 ps, TNS -921 ps, all of it on
``scan_en`` into the clock gates' test enables. The flow leaves ``scan_en``
free so that shift paths get hold repair, and with the functional input
budget of 600 ps that path is short by a few picoseconds. In the functional
mode of sign-off ``scan_en`` is held at 0, so the path is not timed there;
the flow still needs a budget for it that reflects a static pin. Hold repair
after the tree inserted 1,000 buffers, most on the slice input registers,
because the input budget had a minimum of 0 ps. A minimum taken from the
earliest arrival at pair 0 (57 ps at the fast corner) cuts that, and is the
next change.
