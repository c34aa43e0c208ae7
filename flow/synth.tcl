yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# RVT comes first, so flops, ties and buffers are RVT, and ABC may pick LVT or
# SLVT cells where a path needs them.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $::env(MACROS) {
    lappend macro_libs $libdir/$macro.lib
}

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH at scan.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach block $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# COARSE
# These are the steps of synth's coarse stage with two left out, so that
# every flop keeps the name of the RTL register bit it holds and sign-off's
# RTL comparison pairs it with that bit. Register arrays skip opt_mem and
# opt_mem_widen, which drop constant bits and join words, after which
# memory_map numbers the flops by the narrowed or widened word
# (channel_address[0][0] held bit 6). State machines are not recoded, because
# the one-hot flops took the binary register's name (mode[0] to mode[5]).
# Constant flops still go in opt_dff.
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
opt_clean
memory_collect
opt_clean

# FINE
# Every module keeps its boundary, so registers keep their unit's path and
# each unit is mapped for delay on its own.
setattr -mod -set keep_hierarchy 1 *
synth -top $top -run fine:check -noabc -booth \
    -extra-map +/choices/kogge-stone.v

# Registers are named after the signal they hold before mapping can lose it.
yosys rename -wire

# CLOCK GATING
# SE is tied low here and moved to scan_en when scan is inserted.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# MAPPING
# ABC aims at 800 ps to leave room for wires, clock to output and setup.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
abc -D 800 -constr $constraints {*}$liberty_args {*}$dont_use_args

# CONSTANT CLOCK GATES
# ABC can reduce a gate's enable to a constant 1 (the top's egress has such
# gates). OpenSTA passes no clock edge through a gate whose enable is held
# high, which leaves its registers untimed in the flow, so those registers
# take the gate's clock directly and the gate goes.
# The enable shows as a constant only after a purge, which also renames
# nets, so the gates are found on a copy and bypassed in the design itself.
design -save mapped
opt_clean -purge
set constant_gates {}
foreach name [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"] {
    if {[regexp -line {^\s*connect \\ENA 1'1\s*$} [tee -q -s result.string dump $name]]} {
        lappend constant_gates $name
    }
}
design -load mapped
foreach name $constant_gates {
    set cell_text [tee -q -s result.string dump $name]
    regexp -line {^\s*connect \\CLK (\S+)\s*$} $cell_text -> clock
    regexp -line {^\s*connect \\GCLK (\S+)\s*$} $cell_text -> gated
    delete $name
    connect -set $gated $clock [string range $name 0 [expr {[string last / $name] - 1}]]
}
log "Bypassed [llength $constant_gates] clock gates with a constant enable"

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# HARDENED BLOCKS
# A block's instance keeps no parameters in the netlist, because OpenROAD's
# reader takes none. The block is built with its defaults.
foreach block $::env(BLACKBOXES) {
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$block]] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$block
    }
}

# WRITE
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -q -o $out/synth_stat.json stat -json -top $top {*}$liberty_args
tee -q -o $out/synth_stat.txt stat -top $top {*}$liberty_args
