# Filter restart mutant against the FFT and reorder buffer
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
plugin -i slang
read_slang --top fft_restart_miter --empty-blackboxes --blackboxed-module chn_booth_rows --blackboxed-module chn_csa_tree chn_prefix_adder.sv chn_booth_rows.sv chn_csa_tree.sv chn_clock_gate.sv chn_fft_butterfly.sv chn_fft_twiddle.sv chn_fft.sv chn_reorder.sv fft_restart_miter.sv

# Drop the RTL's own assertions, which free inputs break
chformal -remove t:$check a:src=*chn_* %i
select -assert-count 145 t:$check
prep -top fft_restart_miter
cutpoint -blackbox
memory_map
opt_clean

# Start both copies from zeros
setundef -zero -init

[files]
formal_clock.v
fft_restart_miter.sv
../../rtl/chn_prefix_adder.sv
../../rtl/chn_booth_rows.sv
../../rtl/chn_csa_tree.sv
../../rtl/chn_clock_gate.sv
../../rtl/chn_fft_butterfly.sv
../../rtl/chn_fft_twiddle.sv
../../rtl/chn_fft.sv
../../rtl/chn_reorder.sv
