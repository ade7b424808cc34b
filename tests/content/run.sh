#!/usr/bin/env bash
# ===========================================================================
# run.sh   Rebuild decisions by content, in a scratch worktree
# ===========================================================================
set -euo pipefail

repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
scratch=$(mktemp -d /tmp/content-test.XXXXXX)
build=$scratch/build
first=$scratch/first
second=$scratch/second
failures=0

cleanup() {
    for tree in "$first" "$second"; do
        if [ -d "$tree" ]; then
            git -C "$repo" worktree remove --force "$tree" || true
        fi
    done
    rm -rf "$scratch"
}
trap cleanup EXIT

# ---------------------------------------------------------------------------
# Scratch worktrees
# ---------------------------------------------------------------------------

# Both worktrees take HEAD with the same snapshot of uncommitted edits and
# new files, so that the make files under test are the ones on disk.
git -C "$repo" diff --binary HEAD > "$scratch/edits.patch"
(cd "$repo" && git ls-files -z --others --exclude-standard | tar --null -T - -cf "$scratch/new.tar")

checkout() {
    git -C "$repo" worktree add --quiet --detach "$1" HEAD
    if [ -s "$scratch/edits.patch" ]; then
        git -C "$1" apply --binary "$scratch/edits.patch"
    fi
    tar -xf "$scratch/new.tar" -C "$1"
}

checkout "$first"
tree=$first

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

tile_stages="1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
             9_clock_tree 10_global_route 11_fill 12_detail_route 13_final"
route_stages="10_global_route 11_fill 12_detail_route 13_final"
tile_routed_views="ppe_tile/routed/ppe_tile.lef ppe_tile/routed/ppe_tile_ss.lib ppe_tile/routed/ppe_tile_tt.lib
                   ppe_tile/routed/ppe_tile_ff.lib ppe_tile/routed/ppe_tile_shift_ss.lib
                   ppe_tile/routed/ppe_tile_shift_tt.lib ppe_tile/routed/ppe_tile_shift_ff.lib"
tile_placed_views="ppe_tile/ppe_tile.lef ppe_tile/ppe_tile_ss.lib ppe_tile/ppe_tile_tt.lib ppe_tile/ppe_tile_ff.lib
                   ppe_tile/ppe_tile_shift_ss.lib ppe_tile/ppe_tile_shift_tt.lib ppe_tile/ppe_tile_shift_ff.lib"
tile_ci="ppe_tile/ci/checks.rpt ppe_tile/ci/ppe_tile.v ppe_tile/ci/ppe_tile.def
         ppe_tile/eqcheck/in/reference.v ppe_tile/eqcheck/job.yaml ppe_top/ci/synth/ppe_top.v"
top_ends="ppe_top/ppe_top.gds ppe_top/routed.png ppe_top/picture.png"

stages() {
    local level=$1
    shift
    for stage in "$@"; do echo "$level/$stage.odb"; done
}

in_build() {
    for file in "$@"; do echo "$build/$file"; done
}

# Every file target of the flow, the checks and the documents. The members
# of a grouped target are all named, because make -t touches only the
# members that it is asked for.
all_targets=$(in_build $top_ends $tile_routed_views $tile_placed_views $tile_ci ppe_tile/routed.png \
                  ppe_tile/picture.png power/bench/power_bench checks/ir/ppe_tile/session.log \
                  checks/ir/ppe_top/session.log
              echo doc/images/ppe_tile.png doc/images/ppe_top.png signoff/ppe_top.sources.toml)
top_targets=$(in_build $top_ends; echo doc/images/ppe_top.png signoff/ppe_top.sources.toml)

# The top's targets with the routed tile held at its present views
hold_tile=$(for file in $tile_routed_views ppe_tile/ppe_tile.gds; do echo "-o $build/$file"; done)

# ---------------------------------------------------------------------------
# Make and its verdicts
# ---------------------------------------------------------------------------

# The cases are those of the build without patches, so the patches in eco/
# are hidden from make here.
run_make() {
    make --no-print-directory -C "$tree" BUILD_DIR="$build" BUILD="$build" ECO_DIR="$scratch/no-eco" "$@"
}

fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

# The commands of make -n, without the stamp refresh and the settings cut
planned() {
    local refresh output
    refresh=$(run_make -n content-refresh)
    output=$(run_make -n "$@" | grep -v " is up to date\.$" || true)
    output=${output/"$refresh"/}
    printf '%s' "$output" | sed -e '/^[[:space:]]*$/d' -e '/^python3 scripts\/settings_sections.py /,+1d'
}

# $1 names the case, $2 the expected rebuilt files (relative to the build
# folder, or to the worktree outside it), and the rest are make's targets.
# make -n and make -q must agree with the expectation, and make -t then
# marks exactly the expected files rebuilt.
expect() {
    local name=$1 expected=$2
    shift 2
    local commands status=0 touched
    commands=$(planned "$@")
    run_make -q "$@" > /dev/null 2>&1 || status=$?
    touched=$(run_make -t "$@" | sed -n 's/^touch //p' | sed "s|^$build/||" | sort)
    expected=$(printf '%s\n' $expected | sed '/^$/d' | sort)
    echo "=== $name"
    echo "make -n: $(printf '%s' "$commands" | grep -c '' || true) command lines, make -q: exit $status"
    if [ -z "$expected" ]; then
        [ -z "$commands" ] || fail "$name: make -n plans commands, first"$'\n'"$(head -4 <<< "$commands")"
        [ "$status" -eq 0 ] || fail "$name: make -q exits $status, not 0"
    else
        [ -n "$commands" ] || fail "$name: make -n plans nothing"
        [ "$status" -eq 1 ] || fail "$name: make -q exits $status, not 1"
    fi
    if [ "$touched" = "$expected" ]; then
        echo "rebuilt: $(echo $touched)"
    else
        fail "$name: rebuilt files differ (< expected, > rebuilt)"
        diff <(echo "$expected") <(echo "$touched") || true
    fi
}

# ---------------------------------------------------------------------------
# Plain make on one probe rule
# ---------------------------------------------------------------------------

# The probe's recipe runs only when the stamp of flow/open.tcl takes a new
# date, which a touch must not give it.
printf '%s\n' 'include flow/content.mk' '$(BUILD_DIR)/built: $(call content,flow/open.tcl)' \
    $'\t@mkdir -p $(@D) && touch $@ && echo built' > "$scratch/probe.mk"

probe() {
    local expected=$1 output
    output=$(make --no-print-directory -C "$tree" -f "$scratch/probe.mk" BUILD_DIR="$build/probe" "$build/probe/built")
    echo "=== 0 probe, $2: ${output:-nothing}"
    [ "$output" = "$expected" ] || fail "0 probe, $2: expected ${expected:-nothing}"
}

cp "$tree/flow/open.tcl" "$scratch/open.tcl"
probe built "first run"
probe "" "second run"
touch "$tree/flow/open.tcl"
probe "" "file touched"
echo "# content test" >> "$tree/flow/open.tcl"
probe built "file changed"
cp "$scratch/open.tcl" "$tree/flow/open.tcl"
probe built "file restored"

# ---------------------------------------------------------------------------
# A built folder, adopted
# ---------------------------------------------------------------------------

for folder in ppe_tile/synth ppe_tile/routed ppe_tile/ci ppe_tile/eqcheck/in ppe_top/synth ppe_top/ci/synth \
              power/bench checks/ir/ppe_tile checks/ir/ppe_top; do
    mkdir -p "$build/$folder"
done
run_make -t $all_targets > /dev/null
run_make -q $all_targets || fail "build: not up to date after make -t"

run_make content-adopt > /dev/null
epoch_stamps=$(find "$build/.content" -name '*.sha256' ! -newermt @1 | wc -l)
all_stamps=$(find "$build/.content" -name '*.sha256' | wc -l)
[ "$all_stamps" -gt 0 ] && [ "$epoch_stamps" -eq "$all_stamps" ] \
    || fail "adopt: $epoch_stamps of $all_stamps stamps dated at the epoch"

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

find "$tree" -type f ! -name .git -exec touch {} +
expect "1 every file of the worktree touched" "" $all_targets

# One line of the tile's clock-tree section: the tile reruns from its tree
# on, and the top from synthesis, since it reads the tile's routed views
settings=flow/settings/ppe_tile.tcl
cp "$tree/$settings" "$scratch/settings.tcl"
sed -i 's/^set hold_margin  *22.0 /set hold_margin         23.0 /' "$tree/$settings"
! cmp -s "$tree/$settings" "$scratch/settings.tcl" || fail "2: the clock-tree setting was not changed"
expect "2a ppe_tile clock-tree setting changed, top with the tile held" "" $hold_tile $top_targets
expect "2b ppe_tile clock-tree setting changed" \
    "$(stages ppe_tile 9_clock_tree $route_stages) ppe_tile/ppe_tile.gds $tile_routed_views ppe_tile/routed.png
     ppe_top/synth/ppe_top.v $(stages ppe_top $tile_stages) $top_ends doc/images/ppe_tile.png
     doc/images/ppe_top.png signoff/ppe_top.sources.toml" \
    $all_targets
cp "$scratch/settings.tcl" "$tree/$settings"
run_make -t $all_targets > /dev/null
# One line of the top's routing section: only its routing stages rerun
top_settings=flow/settings/ppe_top.tcl
cp "$tree/$top_settings" "$scratch/top_settings.tcl"
sed -i 's/^set route_adjustment  *0.25 /set route_adjustment    0.26 /' "$tree/$top_settings"
! cmp -s "$tree/$top_settings" "$scratch/top_settings.tcl" || fail "2: the routing setting was not changed"
expect "2c ppe_top routing setting changed" \
    "$(stages ppe_top $route_stages) ppe_top/ppe_top.gds ppe_top/routed.png doc/images/ppe_top.png" \
    $all_targets
cp "$scratch/top_settings.tcl" "$tree/$top_settings"
run_make -t $all_targets > /dev/null

# One line of the tile's ECO section, which only a patch reads: without a
# patch nothing reruns
sed -i 's/^set eco_fill_window  *1.0 /set eco_fill_window     2.0 /' "$tree/$settings"
! cmp -s "$tree/$settings" "$scratch/settings.tcl" || fail "2: the ECO setting was not changed"
expect "2d ppe_tile ECO setting changed, no patch" "" $all_targets
cp "$scratch/settings.tcl" "$tree/$settings"
run_make -t $all_targets > /dev/null

route=flow/global_route.tcl
cp "$tree/$route" "$scratch/global_route.tcl"
echo "# content test" >> "$tree/$route"
expect "3a global route changed, top with the tile held" \
    "$(stages ppe_top $route_stages) ppe_top/ppe_top.gds ppe_top/routed.png doc/images/ppe_top.png" \
    $hold_tile $top_targets
expect "3b global route changed" \
    "$(stages ppe_tile $route_stages) ppe_tile/ppe_tile.gds $tile_routed_views ppe_tile/routed.png
     ppe_top/synth/ppe_top.v $(stages ppe_top $tile_stages) $top_ends doc/images/ppe_tile.png
     doc/images/ppe_top.png signoff/ppe_top.sources.toml" \
    $all_targets

# Back to the committed files, rebuilt once more, then a fresh worktree of
# the same files on the same build folder
cp "$scratch/settings.tcl" "$tree/$settings"
cp "$scratch/global_route.tcl" "$tree/$route"
run_make -t $all_targets > /dev/null
run_make -q $all_targets || fail "4: not up to date after make -t"

checkout "$second"
tree=$second
[ "$tree/flow/open.tcl" -nt "$build/ppe_top/13_final.odb" ] \
    || fail "4: the fresh worktree is not newer than the build folder"
expect "4 fresh worktree on the old build folder" "" $all_targets

# A file that a rule names must exist, or the refresh stops make.
mv "$tree/flow/fill.tcl" "$scratch/fill.tcl"
status=0
output=$(run_make -n $all_targets 2>&1) || status=$?
mv "$scratch/fill.tcl" "$tree/flow/fill.tcl"
echo "=== 5 missing flow/fill.tcl"
echo "make -n: exit $status"
[ "$status" -eq 2 ] || fail "5: make -n exits $status without flow/fill.tcl, not 2"
grep "fill.tcl" <<< "$output" || fail "5: make does not name the missing file"

# A stage may read only the settings sections it depends on.
floorplan=flow/tile_floorplan.tcl
cp "$tree/$floorplan" "$scratch/tile_floorplan.tcl"
echo 'puts $route_adjustment' >> "$tree/$floorplan"
status=0
output=$(run_make -n $all_targets 2>&1) || status=$?
cp "$scratch/tile_floorplan.tcl" "$tree/$floorplan"
echo "=== 6 tile floorplan reads a routing setting"
echo "make -n: exit $status"
[ "$status" -eq 2 ] || fail "6: make -n exits $status, not 2"
grep "reads route_adjustment" <<< "$output" || fail "6: the section check does not name the setting"

echo
if [ "$failures" -ne 0 ]; then
    echo "CONTENT FAIL: $failures deviations"
    exit 1
fi
echo "CONTENT PASS"
