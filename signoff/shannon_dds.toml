include = "signoff/shannon_dds.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# POWER
# The workload run loads its tables over SPI for most of its length, so power and IR drop are
# taken over the sustained workload alone.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# BUILT FILES
[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# BOARD LOAD
[[timing.macro_pin]]
name = ["pad_dac_data_*/pad", "pad_dac_clk/pad", "pad_spi_miso/pad"]
reason = "the 5 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables"

# FAULTS
[[fault]]
patch = "tests/cases/bench_bad_output_shift.patch"
fails = "bench"

# The wrappers' pin hold assertion must catch an asynchronous reset in front of an SRAM address.
[[fault]]
patch = "tests/cases/bench_async_reset_sram_address.patch"
fails = "bench"

[[fault]]
name = "datapath_skipped_samples"
patch = "tests/cases/datapath_bad_sample_load.patch"
command = "make -s datapath"
says = "BENCH FAIL"

# The start edge must clear the interpolator's warm-up flag, which no test from the pins can see.
[[fault]]
name = "interp_warm_up_kept"
patch = "tests/cases/mutant_fifo_reader_start.patch"
command = "make -s interp-unit"
says = "BENCH FAIL"

# A TRIGPOL write must never count as a trigger edge.
[[fault]]
name = "trigpol_level_edge"
patch = "tests/cases/trigpol_level_edge.patch"
fails = "bench"

# A source switched on or off during a run must take its values as in a run that began with it.
[[fault]]
name = "live_oscillator_stopped"
patch = "tests/cases/live_oscillator_stopped.patch"
fails = "bench"

[[fault]]
name = "live_am_gain_held"
patch = "tests/cases/live_am_gain_held.patch"
fails = "bench"

# A RUN write while running goes on without a restart.
[[fault]]
name = "run_write_restart"
patch = "tests/cases/run_write_restart.patch"
fails = "bench"

# One CTRL write that changes several on-the-fly fields shows at one sample in every path.
[[fault]]
name = "ctrl_fields_split"
patch = "tests/cases/ctrl_fields_split.patch"
fails = "bench"

[[fault]]
name = "endmode_tap_early"
patch = "tests/cases/endmode_tap_early.patch"
fails = "bench"

# A trig restart right after an ARM stop shows no word of the stopped run.
[[fault]]
name = "stop_keeps_run_flags"
patch = "tests/cases/stop_keeps_run_flags.patch"
fails = "bench"

# A restart after a reversal keeps R and D.
[[fault]]
name = "restart_start_test"
patch = "tests/cases/restart_start_test.patch"
fails = "bench"

# A run takes the CTRL that started it from the start edge on.
[[fault]]
name = "start_reads_old_ctrl"
patch = "tests/cases/start_reads_old_ctrl.patch"
fails = "bench"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "the chains are stitched after placement, so only the final netlist reads scan_en"

# Synthesis packs the interpolator's sample delay line into one register vector, whose bits no
# longer carry the RTL's names.
[[retimed]]
registers = ["u_core.u_interp.delay"]
reason = "the sample delay line is packed into one vector by synthesis"

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_core.u_spi_reset.u_cell", "u_core.u_spi_handshake_reset.u_cell"]
reason = "lockup latches where a chain leaves the adc_clk or spi_sck domain, and the latches that release the spi_sck domain's resets while spi_csn is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["trig"]
to = ["u_core.u_regs.u_trig_sync.stage1"]
reason = "trig is an asynchronous pin, sampled by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray", "u_core.u_fifo.wr_bin[3]", "u_core.u_fifo.rd_gray"]
reason = "FIFO pointers in Gray code; synthesis merges the write pointer's top binary bit with its equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.fifo_drop_toggle", "u_core.u_regs.ack_toggle", "u_core.u_spi.req_toggle"]
reason = "toggles of the SPI request handshake and the FIFO drop event, one edge per event"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_wdata", "u_core.u_spi.req_addr"]
reason = "the SPI request is held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rdata"]
reason = "read data is held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.mem"]
reason = "FIFO words are read only behind the synchronised write pointer"

# The spi_sck domain has no free-running clock to synchronise its reset release, so latches that
# open while spi_csn is high release it, and the bench resets in every phase of a frame.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_regs.soft_pulse"]
to = ["u_core.u_spi_reset.u_cell", "u_core.u_spi_handshake_reset.u_cell"]
reason = "the spi_sck domain's reset is released by latches that open while spi_csn is high, between frames"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_regs.soft_pulse", "u_core.u_adc_reset.stage2", "u_core.u_fifo.rd_ready"]
reason = "the pin reset, the soft resets and the FIFO hold reach the other domains only through reset synchronisers or release latches"
