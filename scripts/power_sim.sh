#!/bin/sh
# Testbench runs on a stage netlist, with activity dumped over a run's steady window
set -e

action=$1
dir=$2
shift 2
# BENCH_DIR names another copy of the bench, such as an ECO's patched one
bench_dir=${BENCH_DIR:-tb}
bench="$bench_dir/clb_bench_pkg.sv $bench_dir/clb_link_pkg.sv $bench_dir/clb_tb.sv"
threads=${NUM_THREADS:-2}

case $action in
build)
    for file in $dir/clb.v $dir/cells.v $bench models/*.sv; do
        test -f "$file" || { echo "power_sim: missing $file" >&2; exit 1; }
    done

    # The testbench stays as it is, one level down, and the dump starts only at the
    # window so that the activity file holds the steady part alone.
    cat > $dir/power_top.sv <<'EOF'
`timescale 1ns / 1ps
module power_top;
  clb_tb tb ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
EOF

    # Only the design is traced, since the activity reader stops at the testbench's reals
    cat > $dir/trace.vlt <<'EOF'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "power_top.tb.dut*"
EOF

    rm -rf $dir/obj
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --trace-vcd --trace-underscore --top-module power_top --timescale 1ns/1ps \
        --build-jobs $threads -Mdir $dir/obj -o sim \
        $dir/trace.vlt $dir/cells.v models/*.sv $dir/clb.v $bench $dir/power_top.sv \
        > $dir/verilator.log 2>&1 || { tail -20 $dir/verilator.log >&2; exit 1; }
    test -x $dir/obj/sim
    ;;

run)
    name=$1
    from_figure=$2
    to_figure=$3
    shift 3
    test -x $dir/obj/sim || { echo "power_sim: no simulator in $dir/obj" >&2; exit 1; }
    rm -f $dir/$name.log $dir/$name.vcd $dir/$name.window

    # whole run, judged by the testbench
    $dir/obj/sim "$@" > $dir/$name.log 2> $dir/$name.stderr || true
    if grep -q "BENCH FAIL" $dir/$name.log || ! grep -qx "BENCH PASS" $dir/$name.log \
        || grep -q "%Error" $dir/$name.log $dir/$name.stderr; then
        echo "power_sim: $name did not pass on the netlist, see $dir/$name.log" >&2
        exit 1
    fi
    from_ns=$(awk -v key=$from_figure '$1 == "FIGURE" && $2 == key {print $3}' $dir/$name.log)
    to_ns=$(awk -v key=$to_figure '$1 == "FIGURE" && $2 == key {print $3}' $dir/$name.log)
    if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
        echo "power_sim: $name printed no $from_figure or $to_figure" >&2
        exit 1
    fi

    # the same run again, up to the end of the window, with the dump
    $dir/obj/sim "$@" +dump_from_ns=$from_ns +dump_to_ns=$to_ns +dump_file=$dir/$name.vcd \
        > $dir/$name.dump.log 2>&1 || true
    test -s $dir/$name.vcd || { echo "power_sim: no activity in $dir/$name.vcd" >&2; exit 1; }
    if grep -q "BENCH FAIL\|%Error" $dir/$name.dump.log \
        || ! grep -qx "FIGURE $from_figure $from_ns" $dir/$name.dump.log; then
        echo "power_sim: the dumped run of $name did not repeat the window of the first" >&2
        exit 1
    fi
    printf '%s %s %s\n' "$name" "$from_ns" "$to_ns" > $dir/$name.window
    ;;

*)
    echo "usage: power_sim.sh build DIR | run DIR NAME FROM_FIGURE TO_FIGURE PLUSARGS..." >&2
    exit 2
    ;;
esac
