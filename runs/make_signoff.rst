make signoff from a clean checkout
==================================

Run clean-1 cloned the repository at commit 12e879a into an empty folder, with an empty build folder and an empty HOME, and ran ``make signoff``. Before the partition's steps ended, the clone was moved forward to e5cf4f4, which changes only the top's RTL and scripts, so that the top's steps would build the top of that commit. Those steps were then stopped as they began, since the top's scripts changed again the same day, and the steps that need the top did not run. The steps and their times:

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition to GDS and views                  131       PASS
partition sign-off                          23        PASS (exit 0), verdict OPEN with 25 checks passing
partition scan shift, reset and fault runs  18        PASS
top to GDS                                  0         stopped
top sign-off, top simulations, own scripts  —         not run, since the top's step failed
=========================================== ========= ===========================================================

The partition came out exactly as the one in the working build (port-eco-7): the routed database, the final netlist, the DEF, the abstract and the SS and FF views are the same files, byte for byte. The GDS files differ only in the dates that their records carry, and KLayout's layout comparison finds the two layouts equal. The sign-off has the same verdict and figures as port-signoff-8 (setup -1.064 ps, hold +2.827 ps, 5.466 mW), and its record check passes as well. The partition's routing stages take most of the time: the detailed route 50 minutes, and the ECO stage's full route of every signal net 63 minutes (``eco_changed_nets`` in signoff/pending).

``make signoff`` runs each step as soon as the steps that it needs have passed, with each step's log in ``build/signoff_all/``. On this machine the whole sequence, with the top's detailed route of about 75 minutes, its sign-off of about 70 minutes and its scan shift simulation of about 90 minutes, comes to about six hours. An end-to-end run of both levels has not yet been made.
