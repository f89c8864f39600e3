Common units
============

This chapter specifies the register block, the tone map, the bank arbiter and the wrappers. Cycle counts that involve both clocks assume the nominal periods, 20 ns for ``pclk`` and 12.8 ns for ``clk``.

Register block (``lag_regs``)
-----------------------------

``lag_regs`` is the APB3 slave. It holds ``ID``, ``SCRATCH`` and ``APB_STATUS`` on ``pclk`` and every register at 0x100 and above on ``clk``. A core-domain access crosses between the clocks by a four-phase handshake. The APB side holds the word address, the write data and the direction in registers without reset and raises ``request``. The core side sees the rising edge of ``request`` through a two-stage synchronizer, performs the access from the held registers in one cycle, loads its read data register and raises ``acknowledge``. The APB side sees ``acknowledge`` through a two-stage synchronizer, takes the read data and ends the transfer, and then lowers ``request``. The core lowers ``acknowledge`` once it sees ``request`` low.

Ports that are not listed in the unit boundaries of the specification:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pclk``
     - in
     - APB clock.
   * - ``presetn``
     - in
     - APB reset after its reset synchronizer at the top level.
   * - ``apb_*``
     - in, out
     - The APB ports of the top level, unchanged.
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the core reset after its reset synchronizer.
   * - ``test_mode``
     - in
     - Bypass of the reset synchronizer that carries the core reset into ``pclk``.

APB timing
~~~~~~~~~~

The slave decodes the address in the setup cycle and registers ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, because the APB budget leaves no room for logic between the pins. Every access therefore has at least one access cycle.

.. list-table::
   :header-rows: 1

   * - Access
     - ``pclk`` cycles, setup cycle included
   * - ``ID``, ``SCRATCH``, ``APB_STATUS``
     - 2
   * - Unmapped address
     - 2, with ``apb_pslverr``
   * - Core register while the core domain is seen in reset
     - 2, with ``apb_pslverr``, or 4 when it begins in the first two cycles after an APB reset
   * - Core register, handshake idle
     - 6 to 8
   * - Core register, directly after another core access
     - up to 12
   * - Core register, first access after an APB reset
     - up to 12

The handshake takes 2 or 3 ``clk`` edges for ``request`` to pass the core synchronizer, one ``clk`` edge to perform the access, 2 or 3 ``pclk`` edges for ``acknowledge`` and one ``pclk`` edge to register ``apb_pready``. The third edge of a synchronizer is counted when its first stage resolves late. An access that follows another one waits until ``acknowledge`` is seen low, which is the return half of the handshake (up to 4 ``clk`` edges and 3 ``pclk`` edges). Writes to ``SCRATCH`` and to the core registers take effect before ``apb_pready`` is returned.

Core reset
~~~~~~~~~~

The core reset reaches ``pclk`` through two stages. A reset synchronizer on ``pclk`` (``u_core_reset_stretch``) is cleared asynchronously by the core reset and releases two ``pclk`` edges after it, so that a short core reset is never missed. A bit synchronizer (``u_core_ready_sync``) then gives ``core_ready``, which the state machine reads. ``APB_STATUS`` bit 0 is the inverse of ``core_ready``. It becomes 1 within 3 ``pclk`` edges after the core reset is asserted and returns to 0 between 4 and 6 ``pclk`` edges after the core reset ends.

A core-domain access that starts while ``core_ready`` is 0 ends in its first access cycle with ``apb_pslverr``. An access that is waiting for ``acknowledge`` when ``core_ready`` falls ends in the next cycle with ``apb_pslverr``, and ``request`` falls with it. Its read data are 0. A read that the core performed just before its reset can instead be seen acknowledged first. It then ends without ``apb_pslverr`` and returns the value read, because ``core_rdata`` is not cleared by the core reset.

The request synchronizer and the edge detector on ``clk`` come out of reset at 1. A request that is still high when the core reset ends therefore gives no rising edge and is never performed. An access that ends with ``apb_pslverr`` has no effect provided ``rst_n`` is held low for at least 80 ns (four ``pclk`` cycles). The APB side can raise a request up to 3 ``pclk`` edges (60 ns) after the core reset begins, before it sees that reset, and such a request must still be high when the synchronized core reset ends so that the core ignores it. A shorter ``rst_n`` pulse can let the core perform such an access after its reset while the APB side reports ``apb_pslverr``.

APB reset
~~~~~~~~~

``presetn`` clears the state machine, ``request``, ``SCRATCH`` and the APB outputs. It does not clear the held address, data and direction. The acknowledge synchronizer comes out of reset at 1, so the state machine waits for ``acknowledge`` to be seen low before it loads the held registers again. The core-ready synchronizer comes out of reset at 0, so ``APB_STATUS`` bit 0 reads 1 for the first two cycles, until the state of the core reset has passed it. A core-register access in those two cycles waits for that instead of ending with ``apb_pslverr``. For the first four cycles after an APB reset no request is raised at all. A request that the APB reset cut short is therefore either performed by the core with the held values or not seen at all, and a later access cannot change the held registers while the core may still be taking them. The read data of the interrupted access are lost, and the core domain keeps every register value.

Core registers
~~~~~~~~~~~~~~

The configuration registers drive the outputs of the unit boundaries directly, with the raw register value. ``RESEND_TIMEOUT`` below 4 and ``TONEMAP_COUNT`` out of range are corrected where they are used. The event inputs are registered on arrival, so an event is counted one cycle after it is reported. Counters add up to four events per cycle (``event_crc_error`` and ``event_rx_drop`` give one per lane) and stop at 0xFFFF. A write to a counter clears it in the cycle it is performed, and the events registered in that cycle are not counted.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``request``
     - ``pclk``
     - ``u_request_sync`` on ``clk``
     - synchronizer
   * - ``acknowledge``
     - ``clk``
     - ``u_acknowledge_sync`` on ``pclk``
     - synchronizer
   * - ``rst_n`` (core)
     - ``clk``
     - ``u_core_reset_stretch`` on ``pclk``
     - reset
   * - ``held_addr``, ``held_wdata``, ``held_write``
     - ``pclk``
     - core registers, counters, ``tm_*``, ``core_rdata``
     - qualified by ``request_rise`` from ``u_request_sync``
   * - ``core_rdata``
     - ``clk``
     - ``apb_prdata``
     - qualified by ``acknowledge_sync`` from ``u_acknowledge_sync``

The held registers are stable from at least one ``clk`` cycle before ``request_rise`` until ``acknowledge`` is seen low, and ``core_rdata`` is stable from the edge that raises ``acknowledge`` until the next request. ``core_rdata`` has no reset, so a core reset does not change it either. The qualified paths therefore need a maximum delay of one period of the receiving clock, 12.8 ns into ``clk`` and 20 ns into ``pclk``, without clock skew.

Tone map (``lag_tonemap``)
--------------------------

The table holds 16 rows of ``TM_DURATION`` (24 bits) and 16 rows of ``TM_CAPACITY`` (32 bits) in flip-flops without reset. Each row is clocked through its own ``lag_clock_gate``, enabled by ``tm_write`` for that row, with ``scan_en`` as test enable. A flag per row, cleared by the core reset, marks the rows written since, and an unwritten row reads 0. ``tm_rdata`` is a combinational read of the row that ``tm_addr`` selects.

The interval timer holds the current interval, the cycle count within it, its duration and ``lane_capacity`` in registers. Interval k lasts ``TM_DURATION[k]`` cycles, and 1 cycle when the duration is 0. After the last interval in use (``TONEMAP_COUNT - 1``, with 0 taken as 1 and values above 16 as 16) the timer returns to interval 0. ``lane_capacity`` always gives the capacities of the interval that the current cycle belongs to.

.. list-table::
   :header-rows: 1

   * - Event in cycle t
     - Effect
   * - ``lane_interval_start`` pulse with the link enabled
     - Cycle t+2 is the first cycle of interval 0.
   * - ``link_enable`` at 0
     - Cycle t+1 is the first cycle of interval 0. The first cycle with ``link_enable`` at 1 therefore starts interval 0.
   * - ``tm_write`` to the capacities of the interval of cycle t+1
     - ``lane_capacity`` gives the new value from cycle t+1.
   * - ``tm_write`` to the duration of the interval of cycle t+1
     - The new duration applies from cycle t+1. If the interval has lasted that many cycles by the end of cycle t+1, the next interval starts in cycle t+2.
   * - ``tonemap_count`` changes
     - The new count decides the interval after the current one from cycle t+1.

``lane_interval_start`` goes straight into a flip-flop, because the lane pins carry no logic.

Bank arbiter (``lag_bank_arbiter``)
-----------------------------------

Each arbiter contains the ``lag_sram`` of its bank as ``u_sram``. The host port is always granted. When the host port is idle, one lane port is granted in round-robin order, starting after the lane granted last. After reset lane 0 comes first. ``lane_grant`` is combinational in the cycle of the request and never set together with ``host_req``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - Request. The arbiter drives ``csb`` low, ``web`` low for a write, ``wmask`` at 4'b1111, ``addr`` and ``din`` of the granted port onto the macro pins.
   * - end of t
     - The macro registers its inputs. A write is complete.
   * - t+1
     - The macro drives the read data after the falling edge of ``clk``.
   * - end of t+1
     - ``rdata`` is registered beside the macro.
   * - t+2
     - ``rdata`` is valid, with ``host_rvalid`` or the lane bit of ``lane_rvalid`` set for that cycle only.

With no request the pins are ``csb`` and ``web`` at 1, ``addr`` and ``din`` at 0. ``rdata`` loads only in the cycle after a read, so it holds its value otherwise. A lane that is not granted keeps its request, address and data until it is granted. The grant is a priority pick among the requesting lanes numbered above the last grant, or among all requesting lanes when there are none. The path from a lane request to the macro pins is about six gates, so most of the cycle is left for the wires from the lane units.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - ``lag_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sky130_fd_sc_hd__sdlclkp_1`` as ``u_cell``. ``gated_clk`` pulses when ``enable`` or ``test_enable`` is 1 before the rising edge of ``clk``.
   * - ``lag_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - ``STAGES`` flip-flops (default 2) in ``sync_stage``, reset by the receiving domain to ``RESET_VALUE`` (default 0). ``sync_stage[0]`` is the first stage. Every stage but the last feeds only the next stage.
   * - ``lag_reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - Two flip-flops in ``sync_stage``, cleared asynchronously by ``rst_n_in`` and released at the second ``clk`` edge after it rises. ``sky130_fd_sc_hd__mux2_1`` as ``u_bypass`` gives ``rst_n_in`` directly when ``test_mode`` is 1.
   * - ``lag_sram``
     - ``clk``, ``csb``, ``web``, ``wmask[3:0]``, ``addr[8:0]``, ``din[31:0]``, ``dout[31:0]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro`` on port 0. Port 1 is held idle with ``csb1`` at 1 and ``addr1`` at 0, and ``dout1`` is unused. Its clock ``clk1`` is on ``clk``, so that the macro has no unclocked register pin for the timer.

``lag_sram`` sets the model parameter ``VERBOSE`` to 0, which the synthesis script removes from the netlist. The supply pins ``vccd1`` and ``vssd1`` are not declared and are connected by the flow.
