# testbench list of flow/sim.sh, flow/coverage.sh and flow/sim_full.sh
# An entry is "name build plusargs". A selftest_ entry passes only when its bench reports a
# failure, and coverage leaves it out. The callers set root, out, fail_early, and filter or selected.

# tests that fail for a known reason, each in the README's known issues: name and reason
declare -gA known_misses=(
)

# the failure each selftest must report, so a selftest that fails for another reason (a missing
# input, a crash) does not pass
declare -gA selftest_expect=(
  [selftest_framer_overflow]="framer overflow flag raised"
  [selftest_band_corrupt]="band samples differ"
  [selftest_trigger_corrupt]="event [0-9]+: band [0-9]+ ts [0-9a-f]+, model band"
  [selftest_external_corrupt]="external events differ from the model"
  [selftest_net_models_corrupt]="ip header checksum of the looped frame"
  [selftest_mac_counter]="RX_RUNTS [0-9]+ status [0-9]+, expected"
  [selftest_host_replay]="step [0-9]+ send REQUEST .*, expected"
  [selftest_host_train_replay]="step [0-9]+ train REQUEST .*, expected"
  [selftest_record_corrupt]="record [0-9]+ entry [0-9]+ is [0-9a-f]+, expected"
  [selftest_rec_dma_corrupt]="whole record: readout words"
  [selftest_sdram_trcd]="tRCD before (READ|WRITE) 1 clocks, 2 needed"
  [selftest_adc_spi_corrupt]="frame [0-9]+ on the pins is [0-9a-f]+, expected [0-9a-f]+"
  [selftest_top_lane]="the pins carried"
  [selftest_top_record_corrupt]="records differ from the model"
  [selftest_top_sdram_timing]="tRCD before (READ|WRITE) 1 clocks, 2 needed"
)

# builds: name, top module, source under tb/, parameters
# The host bench's initial block becomes one C++ coroutine of about 90,000 lines, which GCC compiles in about
# five minutes with inlining and a minute and a half without. That bench is built with -fno-inline, which makes
# its runs about four times slower, a few seconds each.
top_models="$root/tb/host_model.sv $root/tb/phy_model.sv $root/tb/sdram_model.sv"
builds=(
  "framer_512 tb_framer unit/tb_framer.sv -GFRAME_LEN=512"
  "framer_8192 tb_framer unit/tb_framer.sv -GFRAME_LEN=8192"
  "spectrum_512 tb_spectrum unit/tb_spectrum.sv -GFRAME_LEN=512"
  "spectrum_8192 tb_spectrum unit/tb_spectrum.sv -GFRAME_LEN=8192"
  "band_wide tb_band unit/tb_band.sv -GFRAME_LEN=512 -GNARROW=0"
  "band_narrow tb_band unit/tb_band.sv -GFRAME_LEN=512 -GNARROW=1"
  "trigger_wide tb_trigger unit/tb_trigger.sv -GNARROW=0"
  "trigger_narrow tb_trigger unit/tb_trigger.sv -GNARROW=1"
  "external_wide tb_external unit/tb_external.sv -GNARROW=0"
  "external_narrow tb_external unit/tb_external.sv -GNARROW=1"
  "record_wide tb_record unit/tb_record.sv -GNARROW=0"
  "record_narrow tb_record unit/tb_record.sv -GNARROW=1"
  "rec_dma_wide tb_rec_dma_smoke unit/tb_rec_dma_smoke.sv -GNARROW=0"
  "rec_dma_narrow tb_rec_dma_smoke unit/tb_rec_dma_smoke.sv -GNARROW=1"
  "top_wide tb_top tb_top.sv -GVARIANT=\"wide\" -GFRAME_LEN=512 $top_models"
  "top_narrow tb_top tb_top.sv -GVARIANT=\"narrow\" -GFRAME_LEN=512 $top_models"
  "top_wide_region tb_top tb_top.sv -GVARIANT=\"wide\" -GFRAME_LEN=512 -GREGION_LOG2=10 $top_models"
  "top_narrow_region tb_top tb_top.sv -GVARIANT=\"narrow\" -GFRAME_LEN=512 -GREGION_LOG2=10 $top_models"
  "top_wide_trcd tb_top tb_top.sv -GVARIANT=\"wide\" -GFRAME_LEN=512 -GBREAK_TRCD=1 $top_models"
  "net_models tb_net_models unit/tb_net_models.sv $root/tb/host_model.sv $root/tb/phy_model.sv"
  "mac tb_mac unit/tb_mac.sv $root/tb/host_model.sv $root/tb/phy_model.sv $root/sim/ecp5/BB.sv $root/sim/ecp5/IDDRX1F.sv $root/sim/ecp5/ODDRX1F.sv"
  "host tb_host unit/tb_host.sv $root/tb/host_model.sv $root/tb/phy_model.sv $root/sim/ecp5/BB.sv $root/sim/ecp5/IDDRX1F.sv $root/sim/ecp5/ODDRX1F.sv -CFLAGS -fno-inline"
  "sdram tb_sdram unit/tb_sdram.sv $root/tb/sdram_model.sv"
  "sdram_trcd tb_sdram unit/tb_sdram.sv $root/tb/sdram_model.sv -GBREAK_TRCD=1"
  "adc_spi tb_adc_spi unit/tb_adc_spi.sv"
)

# twiddle tables, model vectors and trigger cases
vectors() {
  local variant=$1 frame_len=$2 frames=$3 stimulus=$4 case=$5 dir=$6
  python3 "$root/model/gen_vectors.py" --variant "$variant" --frame-len "$frame_len" --frames "$frames" \
    --stimulus "$stimulus" --config "$root/tests/cases/tb/$case" --out "$out/vec/$dir" >"$out/log/vec_$dir.log" 2>&1 \
    && python3 "$root/tb/check/unit_config.py" "$out/vec/$dir" >>"$out/log/vec_$dir.log" 2>&1
}

# every input, or with arguments the tables and only the vector sets and trigger cases named (vec/wide_tone,
# trig/ties)
prepare_inputs() {
  local frame_len variant stimulus case name
  local -A needed=()
  for name in "$@"; do needed[$name]=1; done
  rm -f "$out/log/gen_tables.log"
  for frame_len in 512 8192; do
    python3 "$root/flow/gen_tables.py" --frame-len $frame_len --out "$out/gen_$frame_len" >>"$out/log/gen_tables.log" 2>&1 \
      || fail_early "twiddle tables failed, see $out/log/gen_tables.log"
  done
  for variant in wide narrow; do
    for stimulus in tone chirp pulse noise; do
      [ $# -eq 0 ] || [ -n "${needed[vec/${variant}_$stimulus]:-}" ] || continue
      vectors $variant 512 8 $stimulus unit_$variant.json ${variant}_$stimulus \
        || fail_early "vectors ${variant}_$stimulus failed, see $out/log/vec_${variant}_$stimulus.log"
    done
  done
  if [ $# -eq 0 ] || [ -n "${needed[vec/wide_tone_8192]:-}" ]; then
    vectors wide 8192 4 tone unit_wide.json wide_tone_8192 || fail_early "full-size vectors failed"
  fi
  for case in "$root"/tests/cases/tb/trigger/*.json; do
    name=$(basename "$case" .json)
    [ $# -eq 0 ] || [ -n "${needed[trig/$name]:-}" ] || continue
    python3 "$root/tb/check/trigger_case.py" "$case" --out "$out/trig/$name" >"$out/log/trig_$name.log" 2>&1 \
      || fail_early "trigger case $name failed, see $out/log/trig_$name.log"
  done
}

# top-level case at N = frame_len, prepared in dir; prints the plusargs of its run
top_case() {
  local case=$1 variant=$2 frame_len=$3 dir=$4 log=$5 seed
  python3 "$root/tb/check/top_case.py" "$case" --variant $variant --frame-len $frame_len --out "$dir" >"$log" 2>&1 \
    || return 1
  # each case and variant draws its own divider phases, skews and reset times, SIM_SEED moves them all
  seed=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('seed', 1))" "$case")
  seed=$((seed + ${SIM_SEED:-0}))
  [ $variant = narrow ] && seed=$((seed + 100))
  # the sdram model reports every violation, so its assertions must not stop the run
  echo "+out=$dir +config=$dir/config.txt +samples=$dir/samples.txt +seed=$seed +verilator+error+limit+1000000 +check_dir=$root/tb/check $(cat "$dir/plusargs.txt")"
}

# CI tests at N = 512, and the runs that only coverage adds
list_ci_tests() {
  local variant stimulus case name dir args build
  tests=(
    "framer_start framer_512 +vec=$out/vec/wide_chirp +resync_frame=0 +seed=3"
    "framer_gaps framer_512 +vec=$out/vec/narrow_tone +resync_frame=0 +gaps=1 +seed=5"
    "framer_resync framer_512 +vec=$out/vec/wide_pulse +resync_frame=3 +seed=1"
    "framer_resync_cut framer_512 +vec=$out/vec/wide_pulse +resync_frame=3 +resync_offset=5 +seed=2"
    "framer_full framer_8192 +vec=$out/vec/wide_tone_8192 +resync_frame=0 +seed=4"
    "selftest_framer_overflow framer_512 +vec=$out/vec/wide_chirp +resync_frame=0 +inject_overflow=1"
  )
  for variant in wide narrow; do
    tests+=("spectrum_${variant}_tone spectrum_512 +vec=$out/vec/${variant}_tone +seed=1")
    tests+=("spectrum_${variant}_noise spectrum_512 +vec=$out/vec/${variant}_noise +seed=2")
    for stimulus in tone chirp pulse noise; do
      tests+=("band_${variant}_$stimulus band_$variant +vec=$out/vec/${variant}_$stimulus +seed=1")
    done
  done
  tests+=("spectrum_full spectrum_8192 +vec=$out/vec/wide_tone_8192 +seed=3")
  tests+=("selftest_band_corrupt band_wide +vec=$out/vec/wide_tone +corrupt_expect=1")
  for case in "$root"/tests/cases/tb/trigger/*.json; do
    name=$(basename "$case" .json)
    variant=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['variant'])" "$case")
    tests+=("trigger_$name trigger_$variant +case=$out/trig/$name")
  done
  tests+=("selftest_trigger_corrupt trigger_wide +case=$out/trig/ties +corrupt_expect=1")
  tests+=("external_wide external_wide +out=$out/external_wide.txt +check_dir=$root/tb/check +seed=1")
  tests+=("external_narrow external_narrow +out=$out/external_narrow.txt +check_dir=$root/tb/check +seed=2")
  tests+=("selftest_external_corrupt external_wide +out=$out/external_selftest.txt +check_dir=$root/tb/check +seed=3 +corrupt_expect=1")
  tests+=("net_models net_models +seed=1")
  tests+=("selftest_net_models_corrupt net_models +seed=1 +corrupt_expect=1")
  tests+=("mac mac +seed=1")
  tests+=("mac_slow_phy mac +seed=2 +ppm=-100")
  tests+=("selftest_mac_counter mac +seed=1 +corrupt_expect=1")
  # host protocol cases replayed against the host port; a case that does not convert fails at its open
  mkdir -p "$out/host"
  for case in "$root"/tests/cases/protocol/host/*.json; do
    name=$(basename "$case" .json)
    python3 "$root/tb/check/host_case.py" "$case" --out "$out/host/$name.txt" >"$out/log/convert_$name.log" 2>&1 \
      || rm -f "$out/host/$name.txt"
    tests+=("host_case_$name host +case=$out/host/$name.txt")
  done
  tests+=("host_traffic host +scenario=traffic +seed=1")
  tests+=("host_rate host +scenario=rate +seed=1")
  tests+=("host_resets host +scenario=resets +seed=1")
  # the replay must fail on one changed expectation; without its input this is an ordinary failing test
  if python3 "$root/tb/check/host_case.py" "$root/tests/cases/protocol/host/delayed_duplicate.json" --corrupt 2 \
    --out "$out/host/selftest_delayed_duplicate.txt" >"$out/log/host_case_selftest.log" 2>&1; then
    tests+=("selftest_host_replay host +case=$out/host/selftest_delayed_duplicate.txt")
  else
    tests+=("host_replay_selftest_input host +case=$out/host/selftest_delayed_duplicate.txt")
  fi
  # the same for an answer inside a train
  if python3 "$root/tb/check/host_case.py" "$root/tests/cases/protocol/host/train_answer_lost_behind_later.json" \
    --corrupt 3 --out "$out/host/selftest_train.txt" >"$out/log/host_case_selftest_train.log" 2>&1; then
    tests+=("selftest_host_train_replay host +case=$out/host/selftest_train.txt")
  else
    tests+=("host_train_replay_selftest_input host +case=$out/host/selftest_train.txt")
  fi
  tests+=("record_wide record_wide +seed=1" "record_narrow record_narrow +seed=2")
  tests+=("selftest_record_corrupt record_narrow +corrupt_expect=1")
  tests+=("rec_dma_wide rec_dma_wide +seed=1" "rec_dma_narrow rec_dma_narrow +seed=2")
  tests+=("selftest_rec_dma_corrupt rec_dma_wide +corrupt_expect=1")
  # the sdram model reports every violation, so its assertions must not stop the run
  tests+=("sdram_random sdram +test=random +bursts=400 +seed=1 +verilator+error+limit+1000000")
  tests+=("sdram_streams sdram +test=streams +stream_us=200 +seed=2 +verilator+error+limit+1000000")
  tests+=("sdram_reset sdram +test=reset +seed=3 +verilator+error+limit+1000000")
  tests+=("sdram_model_rules sdram +test=model_rules +verilator+error+limit+1000000")
  tests+=("sdram_calibration sdram +test=calibration +rounds=3 +seed=5 +verilator+error+limit+1000000")
  tests+=("sdram_reset_refresh sdram +test=reset_refresh +reset_us=5000 +seed=6 +verilator+error+limit+1000000")
  tests+=("selftest_sdram_trcd sdram_trcd +test=random +bursts=50 +seed=4 +verilator+error+limit+1000000")
  tests+=("adc_spi adc_spi +runs=400 +seed=1")
  tests+=("selftest_adc_spi_corrupt adc_spi +runs=400 +seed=2 +corrupt_expect=1")

  # top-level cases, prepared only when selected and several at a time
  mkdir -p "$out/top"
  for variant in wide narrow; do
    for case in "$root"/tests/cases/tb/top/*.json; do
      name=top_${variant}_$(basename "$case" .json)
      [ -n "$filter" ] && [[ $name != $pattern ]] && continue
      dir=$out/top/${name#top_}
      rm -f "$dir.args"
      while [ "$(jobs -rp | wc -l)" -ge "${jobs:-4}" ]; do wait -n; done
      ( top_case "$case" $variant 512 "$dir" "$out/log/prep_${name#top_}.log" >"$dir.args.new" \
        && mv "$dir.args.new" "$dir.args" ) &
    done
  done
  wait
  # the longest runs first, by their processor time in CI (cba1d5e); a case not named here goes last
  local ordered=() known
  for known in record_clock_loss record_memory record_cut_group record_region record_rearm record_cut_trigger \
               record_chirp reconfig latency clock_loss first_frame record_tone resets traffic_chirp traffic_pulse \
               traffic_tone; do
    [ -f "$root/tests/cases/tb/top/$known.json" ] && ordered+=("$root/tests/cases/tb/top/$known.json")
  done
  for case in "$root"/tests/cases/tb/top/*.json; do
    [[ " ${ordered[*]} " == *" $case "* ]] || ordered+=("$case")
  done
  for case in "${ordered[@]}"; do
    for variant in narrow wide; do
      name=top_${variant}_$(basename "$case" .json)
      [ -n "$filter" ] && [[ $name != $pattern ]] && continue
      dir=$out/top/${name#top_}
      [ -f "$dir.args" ] || fail_early "top case $name failed, see $out/log/prep_${name#top_}.log"
      args=$(cat "$dir.args")
      # a case can name a build of its own, such as small record regions
      build=$(python3 -c "import json,sys; b=json.load(open(sys.argv[1])).get('build'); print('_' + b if b else '')" "$case")
      tests+=("$name top_$variant$build $args")
    done
  done

  # the capture check must see one inverted lane
  dir=$out/top/wide_traffic_tone
  if [ -z "$filter" ] || [[ selftest_top_lane == $pattern ]]; then
    tests+=("selftest_top_lane top_wide +out=$out/top/selftest_lane +config=$dir/config.txt +samples=$dir/samples.txt +seed=9 +scenario=traffic +traffic_us=5 +break_lane=3")
    mkdir -p "$out/top/selftest_lane"
  fi

  # the record comparison must see one changed history word
  if [ -z "$filter" ] || [[ selftest_top_record_corrupt == $pattern ]]; then
    tests+=("selftest_top_record_corrupt top_wide +out=$out/top/selftest_record +config=$dir/config.txt +samples=$dir/samples.txt +seed=11 +scenario=record +record_plan=record,release,record +record_length=200 +corrupt_record=1 +check_dir=$root/tb/check +verilator+error+limit+1000000")
    mkdir -p "$out/top/selftest_record"
  fi

  # the sdram model must count the violations of a controller built one clock short of tRCD
  if [ -z "$filter" ] || [[ selftest_top_sdram_timing == $pattern ]]; then
    tests+=("selftest_top_sdram_timing top_wide_trcd +out=$out/top/selftest_sdram +config=$dir/config.txt +samples=$dir/samples.txt +seed=10 +scenario=traffic +traffic_us=5 +verilator+error+limit+1000000")
    mkdir -p "$out/top/selftest_sdram"
  fi

  # the JTAG bench is no CI test, so coverage reports it as a second figure
  coverage_builds=("jtag_wide tb_jtag_top tb_jtag_top.sv -GVARIANT=\"wide\" -GFRAME_LEN=512")
  dir=$out/top/wide_traffic_pulse
  coverage_tests=("jtag_wide_pulse jtag_wide +samples=$dir/samples.txt +config=$dir/config.txt +trigger_us=100 +run_us=5")
}

# full-size builds that a case can name besides the plain variant: name and parameters
declare -gA full_builds=(
  # the design's event repeat time of 50 ms, so that events leave the readout's frames back to back
  [events]="-GEVENT_REPEAT=3125000"
)

# full-size top-level runs, one per case of tests/cases/tb/full and variant
list_full_tests() {
  local variant case name dir args build
  tests=()
  for variant in wide narrow; do
    for case in "$root"/tests/cases/tb/full/*.json; do
      name=${variant}_$(basename "$case" .json)
      selected "$name" || continue
      dir=$out/top/$name
      rm -f "$dir/dump.txt"
      args=$(top_case "$case" $variant 8192 "$dir" "$out/log/prep_$name.log") \
        || fail_early "case $name failed, see $out/log/prep_$name.log"
      build=$(python3 -c "import json,sys; b=json.load(open(sys.argv[1])).get('build'); print('_' + b if b else '')" "$case")
      tests+=("$name $variant$build $args")
    done
  done
}
