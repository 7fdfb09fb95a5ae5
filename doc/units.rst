Unit boundaries
===============

The top ``mos`` instantiates the units below. Inside the block every reset
is the synchronised one, active low, used as an asynchronous clear by the
flops that need it: ``core_rst_n`` for the core units and ``axi_rst_sync_n``
for the register port. ``test_mode`` reaches every unit that holds a clock
gate. All strobes last one core cycle.

Eigensolver
-----------

.. code-block:: systemverilog

   module mos_jacobi #(parameter int LANES = 1) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_mode,
     input  logic        load_valid,          // A upper triangle, row-major, 36 words
     output logic        load_ready,
     input  logic [23:0] load_data,
     input  logic        load_last,
     output logic        result_valid,        // 8 eigenvalues, then 64 vector words
     input  logic        result_ready,
     output logic [6:0]  result_index,
     output logic [23:0] result_data,
     output logic        result_last,
     output logic        busy,
     output logic [7:0]  rotation_max,
     input  logic        rotation_max_clear
   );

The load order is ``A[0][0], A[0][1], ..., A[0][7], A[1][1], ..., A[7][7]``.
Solving starts after ``load_last``. Results follow the sort: index 0 to 7
are the eigenvalues, largest first, and index ``8 + 8 m + r`` is row ``r`` of
eigenvector ``m``. ``busy`` is high from the first load word until the last
result word has been taken. ``rotation_max`` is the register ROT_MAX.

Scoring
-------

.. code-block:: systemverilog

   module mos_score (
     input  logic            clk,
     input  logic            rst_n,
     input  logic            test_mode,
     input  logic            eig_valid,       // sorted eigenvalues, 8 in order
     input  logic [23:0]     eig_data,
     input  logic [23:0]     trace,           // normalised trace, held until done
     input  logic            criterion,       // settings of the detection's set,
     input  logic [4:0]      floor_shift,     // held until done
     input  logic [8*32-1:0] offsets,         // offset k in bits 32k+31:32k
     output logic            done,
     output logic [3:0]      count,
     output logic            clamp
   );

``eig_valid`` is the eigensolver's result handshake for index 0 to 7. The
count and clamp bit are valid with ``done``.

Streamer
--------

.. code-block:: systemverilog

   module mos_stream (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_mode,
     input  logic        slot_valid,          // oldest scored slot and its record
     input  logic [3:0]  slot,
     input  logic [15:0] slot_tag,
     input  logic [3:0]  slot_count,
     input  logic [7:0]  slot_exponent,
     input  logic [23:0] slot_trace,
     input  logic        slot_clamp,
     input  logic        slot_criterion,
     output logic        slot_done,           // last beat taken, slot is free
     output logic        read_valid,          // result word request
     input  logic        read_ready,
     output logic [3:0]  read_slot,
     output logic [6:0]  read_index,          // as the eigensolver's result_index
     input  logic        read_data_valid,     // answers in request order
     input  logic [23:0] read_data,
     output logic        res_valid,
     input  logic        res_ready,
     output logic [63:0] res_data,
     output logic        res_last
   );

The record stays valid and unchanged until ``slot_done``. Read answers come
back in request order after a latency set by the banks, so the streamer
keeps its own beat buffer and never stalls the answers.

Registers
---------

.. code-block:: systemverilog

   module mos_regs (
     input  logic              clk,
     input  logic              axi_clk,
     input  logic              rst_n,             // axi_rst_sync_n
     input  logic              axi_clk_en,
     input  logic [11:0]       s_axi_awaddr,
     input  logic              s_axi_awvalid,
     output logic              s_axi_awready,
     input  logic [31:0]       s_axi_wdata,
     input  logic [3:0]        s_axi_wstrb,
     input  logic              s_axi_wvalid,
     output logic              s_axi_wready,
     output logic [1:0]        s_axi_bresp,
     output logic              s_axi_bvalid,
     input  logic              s_axi_bready,
     input  logic [11:0]       s_axi_araddr,
     input  logic              s_axi_arvalid,
     output logic              s_axi_arready,
     output logic [31:0]       s_axi_rdata,
     output logic [1:0]        s_axi_rresp,
     output logic              s_axi_rvalid,
     input  logic              s_axi_rready,
     input  logic              frame_sync,        // the port, sampled on clk inside
     input  logic              core_in_reset,     // levels on clk
     input  logic              solver_busy,
     input  logic [3:0]        slots_in_use,
     input  logic              ingest_discarding,
     input  logic [1:0]        set_in_use,        // a detection that took set n awaits scoring
     input  logic              event_result,      // strobes on clk
     input  logic              event_framing,
     input  logic              event_clamp,
     input  logic [7:0]        rotation_max,
     output logic              rotation_max_clear,
     output logic              set_current,       // set that a first beat takes
     output logic [1:0]        set_criterion,     // bit n for set n
     output logic [2*5-1:0]    set_floor_shift,   // set n in bits 5n+4:5n
     output logic [2*8*32-1:0] set_offsets,       // set n in bits 256n+255:256n
     output logic              irq
   );

Clocks and resets
-----------------

.. code-block:: systemverilog

   module mos_clock_reset (
     input  logic clk,
     input  logic rst_n,
     input  logic axi_clk_en,
     input  logic axi_rst_n,
     input  logic test_mode,
     output logic axi_clk,
     output logic core_rst_n,
     output logic axi_rst_sync_n
   );

   module mos_clock_gate (
     input  logic clk,
     input  logic enable,
     input  logic test_mode,
     output logic gated_clk
   );

   module mos_reset_sync (
     input  logic clk,
     input  logic reset_in_n,
     input  logic test_mode,
     output logic reset_out_n
   );

``mos_clock_gate`` holds one sky130_fd_sc_hd__sdlclkp. ``mos_reset_sync``
holds two flops with no reset of their own, fed by ``reset_in_n``, and a
``test_mode`` bypass.

Memory side
-----------

``mos_cmac``, ``mos_bank``, ``mos_bank_arbiter``, ``mos_sram``,
``mos_slots`` and ``mos_smooth`` form the memory side. Their ports, the
word map of the banks and the arbitration order are given in the plan's
memory section. The memory side serves the streamer's word requests and
takes the eigensolver's results, so the eigensolver and the streamer never
see bank numbers or addresses.
