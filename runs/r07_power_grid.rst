r07: power grid for the 3% IR-drop limit
========================================

Sign-off counts each two-clock macro at 5.95 mW (its Liberty power plus the 1.5 mW of the limits) and each
256x128 macro at about 6.1 mW, so the four ingress FIFO macros draw about 24 mW of the block's 107 mW in a
27 x 68 um corner. The drop was set by the few M5-M6 crossings over that corner and by the thin M8 and M9
straps (0.4 ohm a square). With M8 and M9 made ideal the drop fell to 1.4% and 1.8%. The bump array also began at
the die's corner rather than centred on it, so the first VSS row stood 50 um above the south edge.

Each trial below was judged by sign-off's power, ir and drc checks alone (drc on its sampled windows).

============================================ ========== ========== =============================================
Grid                                         VDD        VSS        DRC
============================================ ========== ========== =============================================
M5 5.4, M6 5.4, straps 1.6 every 25 um       3.16%      5.25%      (whole run r06)
M6 2.7, straps 2.0 every 12.5, split on M7   2.65%      2.30%      M7.W.5: 1,558 markers (M7 pieces 32 nm tall)
as above, stack limited to two columns       2.86%      under 3%   V6.S.1-2-3: 458 markers
as above, M7 kept at minimum width           3.33%      under 3%   clean
as above, M5 every 2.7 um                    2.84%      2.23%      clean
============================================ ========== ========== =============================================

The last grid was taken, with the bump array centred on the die at its 50 um pitch per rail. The figures rest
on the typical-only macro models and are estimates. Global routing has less margin on M6 than before (M6 use up
from 29% to 32%), and detailed routing ended with no marker.
