=============================================
Run 10: the clock report one corner at a time
=============================================

A review of the clock entry found that the fast-corner figures of ``make clock-report`` on the release layout (run 09) could not be right. The report gave clk_core arrivals of 93.2 to 122.5 ps at the fast corner, while the fast timing model of the same layout, written in a session with only the fast libraries, gives its registers 163.4 to 209.2 ps, and the sign-off's mean clk_core arrival at the fast corner is 185.8 ps, above the report's latest sink. clk_host showed the same gap (49.2 to 52.3 ps against 105.1 to 115.8 ps in the model). The slow figures agreed with the model to within the offset of the clock port's driving cell, which the model leaves out.

The clock report timed both corners in one session, with the slow and the fast libraries loaded and a scene for each. In that session the fast scene's clock arrivals came out up to 87 ps early, so the corners' delays were mixed. The report now runs once for each corner, in a session with only that corner's libraries and scenes. The layout is unchanged: this run measured run 09's final layout again with the changed script, by ``make clock-report``.

=========================================  ====================  ====================
figure                                     both corners loaded   one corner a session
=========================================  ====================  ====================
clk_core insertion, slow                   340.7 ps              340.7 ps
clk_core skew, slow                        54.5 ps               54.5 ps
clk_core insertion, fast                   122.5 ps              217.3 ps
clk_core skew, fast                        29.3 ps               38.7 ps
clk_host insertion and skew, slow          194.3 ps, 6.2 ps      194.3 ps, 6.2 ps
clk_host insertion and skew, fast          52.3 ps, 3.0 ps       126.0 ps, 6.6 ps
=========================================  ====================  ====================

Both corners stay within the caps of 60 ps of skew and 380 ps of insertion. The fast figures of runs 05 to 09 that came from the clock report were measured with both corners loaded and are too early. The layout stages also time both corners in one session for their repairs. Their hold repair at the fast corner therefore sees early clock arrivals at both ends of each path. The sign-off, which times one corner at a time, found hold at the fast corner at +7.0 ps in run 09, so no miss followed from it, but the stages' fast-corner slack is not a measure that the documents quote.
