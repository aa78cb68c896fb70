Idle power on netlist activity
==============================

Idle standard-cell power must stay at or below 15% of full load. Idle is
the sequencer's state between compounds, with the root clock gates closed,
so what remains is the host link, the register file, the sequencer's
control and every clock buffer that no gate stops.

Until now ``make check-power`` took its activity from RTL runs of the
testbench and mapped it onto the routed netlists by register name. Only
15,648 pins (register outputs and ports) had simulated activity. The
analysis derived every other pin from those, including the clock-tree,
repair and port buffers that synthesis never saw. The check now simulates
the final netlists themselves and gives every pin its net's activity.

Method
------

Each level's netlist and parasitics are written from its final database in
one session (``scripts/level_views.tcl``), so that the simulation, the
extraction and the analysis all see one version of the layout. Extraction
uses the flow's rules at nominal RC, as ``check-routed-parasitics`` does.

The testbench's idle and workload runs then go through the top and four
slices at gate level, with the kit's cell models and the banks' behavioural
model. The cell models are the scan check's run-time copy, with 0.1 ns on
every flop's Q. Each run is simulated twice, single-threaded, with the two
runs side by side:

- whole, where it must end in ``BENCH PASS`` and where
  ``scripts/bench_window.py`` finds its window, and
- stopped at the window's end, with SAIF activity from the window's start.

The windows are the ones the RTL check used. Idle is 6,000 core cycles
(3.335 to 63.327 us) with both clocks running and nothing armed. Full load
is 30,000 cycles (81.49 to 381.49 us) of the workload run's first pass,
with ``issue_valid`` high in 25.0% of the window. The workload run was not
shortened.

``scripts/netlist_activity.py pins`` writes the SAIF entry of every net to
every pin on it, inputs as well as outputs, and fails if any pin's net has
no activity. The analysis (``scripts/flat_power.tcl``) reads the typical
Liberty of the cells and the banks, the extracted parasitics and the SAIF.
It must take every pin's activity from the file. Where it takes a clock
pin's rate from the clock definition instead, ``netlist_activity.py
origins`` compares that rate with the simulated one. In both runs 3,914
pins took the clock definition's rate, and all of them toggled at that rate
in the simulation.

The kit characterizes the bank at the slow, typical and fast corners, each
with its own power values, so the figure does not rest on a typical-only
bank model. The banks' power is left out of the standard-cell figure in any
case.

Result
------

Both figures are for the layouts of commit ``c012629``. The earlier figure
came from the check as of commit ``7e4d682``. The new one is from
``make check-power`` at commit ``460fd65`` with ``POWER_DB_vbf_top`` and
``POWER_DB_vbf_slice`` set to those layouts' final databases (netlist
sha256 ``d8985a260bcc`` for the top, ``8d1faff8e7c2`` for the slice)::

   standard-cell power: idle 10.490 mW, full load 85.223 mW (activity of the final netlists,
     vbf_top d8985a260bcc with vbf_slice 8d1faff8e7c2 four times, written from final.odb with
     parasitics extracted at nominal RC; testbench idle run 3.335 to 63.327 us, workload run
     81.490 to 381.490 us; typical corner)
   idle: clock tree 4.396 mW, registers 6.060 mW, logic 0.034 mW; banks 0.016 mW, not counted
   full load: clock tree 20.619 mW, registers 51.931 mW, logic 12.673 mW; banks 150.420 mW, not counted
   FIGURE idle_power_pct 12.3

================================= ================== ==================
Power (mW, typical corner)        RTL activity       Netlist activity
================================= ================== ==================
idle, clock tree                  4.396              4.396
idle, registers                   6.067              6.060
idle, logic                       0.034              0.034
**idle, standard cells**          **10.496**         **10.490**
full load, clock tree             20.619             20.619
full load, registers              62.424             51.931
full load, logic                  38.927             12.673
**full load, standard cells**     **121.970**        **85.223**
banks, idle and full load         0.016 and 150.015  0.016 and 150.420
pins with simulated activity      15,648             361,646
**idle share of full load**       **8.6%**           **12.3%**
================================= ================== ==================

Idle power did not move. The closed gates stop the same trees in both
analyses, and what stays open toggles at the full clock rate in both: the
clock trees up to the gates and 2,966 flops, of which 1,965 are the register
file, 934 the rest of the host link and 67 the sequencer's control. The
change is all in full load, which fell by 30%. With only the register
outputs given, the analysis had derived the activity of each gate from its
inputs as if they were independent, which overstates the datapath's
arithmetic, where a gate's inputs are anything but independent. That
inflated the logic power three times over, and the registers' data inputs
with it. The share therefore rises from 8.6% to
12.3%, still under the 15% limit, with 2.7 points of margin where the RTL
figure suggested 6.4.

As a cross-check, the cell and bank power at full load adds up to 235.6 mW.
Sign-off's workload run at the typical corner gives 232.5 mW for the top with
the slices as macros.

Run time
--------

On this machine the whole check takes 3.5 minutes. The workload run stopped
at its window's end takes about 2.5 minutes of that, most of it recording
activity. The whole runs take 16 s (idle) and 29 s (workload), and the
netlists, extraction, mapping and the two analyses about a minute together.
Run one after the other, the two runs take the check to about 4.8 minutes.

What this leaves out
--------------------

- The runs are zero-delay, so glitches are not counted. They would add to
  full load far more than to idle, so the true share is lower than 12.3%.
- Nets that stay unknown through a whole window count as not toggling, as
  they would hold some fixed value in silicon: 67,576 in the idle window
  (mostly slice registers behind closed gates that no transmit has written
  yet) and 2,739 in the workload window (the host link's output and response
  queues, which carry nothing before the slab packet, and the accumulator's
  bank read registers before its first read).
- Only the typical corner is analysed.
- ``check-power-bad`` shows the check failing twice: on the full-load report
  given as the idle one (``FAIL idle power is 100.0 % of full load, over
  15 %``), and on the idle run read against a top netlist with one buffer
  that was not simulated (``1 pins have no net activity, such as
  extra_buffer/X``).
