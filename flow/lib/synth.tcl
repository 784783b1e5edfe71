# Synthesis with yosys, run as: yosys -c flow/lib/synth.tcl

yosys -import
source $::env(FLOW_LIB)/kit.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(BUILD_DIR)
set period_ps $clock_period_ps

# Liberty at the slow corner. abc and dfflibmap read no gzip, so unpack copies under build.
file mkdir $out/kit
set cell_libs {}
foreach packed [kit_cell_libs SS] {
    set plain $out/kit/[file rootname [file tail $packed]]
    if {[file extension $packed] ne ".gz"} {
        set plain $packed
    } elseif {![file exists $plain]} {
        exec gzip -dc $packed > $plain.part
        file rename -force $plain.part $plain
    }
    lappend cell_libs $plain
}
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach master $macro_masters {
    read_liberty -lib $kit_lib_dir/$master.lib
}

# elaboration
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat with dotted instance names
synth -top $design -flatten -noabc
opt_clean -purge

# Gate every wide enabled register. SE is tied low here and wired to scan_en by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width

# Flops keep the names of their registers, for equivalence and for scan exclusions
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $kit_synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Technology mapping against every Vt. The driver and load are the port limits' own.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 5.0"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $period_ps {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr
setundef -zero
opt_clean -purge

hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
splitnets
insbuf -buf {*}$kit_buffer
opt_clean -purge

# reports
tee -o $out/1_synth_check.rpt check -assert -mapped
set stat_args $liberty_args
foreach master $macro_masters {
    lappend stat_args -liberty $kit_lib_dir/$master.lib
}
tee -o $out/1_synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
