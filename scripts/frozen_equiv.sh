#!/usr/bin/env bash
# ----------------------------------------------------------------------
# frozen_equiv.sh            RTL unit against its frozen version
# ----------------------------------------------------------------------
# Usage: scripts/frozen_equiv.sh MODULE [NEW_SOURCE] [OUT_DIR]
# Exit status: 0 equal, 1 not equal, 2 cannot run
set -euo pipefail

cd "$(dirname "$0")/.."
module="${1:-}"
[ -n "$module" ] || { echo "frozen_equiv: cannot run: no module named" >&2; exit 2; }
new="${2:-rtl/$module.sv}"
out="${3:-build/frozen_equiv/$module}"
frozen=7bc3732
mkdir -p "$out"

command -v yosys >/dev/null || { echo "frozen_equiv: cannot run: yosys missing" >&2; exit 2; }
[ -f "$new" ] || { echo "frozen_equiv: cannot run: $new missing" >&2; exit 2; }
git show "$frozen:rtl/$module.sv" > "$out/frozen.sv" 2>/dev/null \
  || { echo "frozen_equiv: cannot run: no $module at commit $frozen" >&2; exit 2; }
sed -i "s/^module $module\\b/module ${module}_frozen/" "$out/frozen.sv"
grep -q "^module ${module}_frozen" "$out/frozen.sv" \
  || { echo "frozen_equiv: cannot run: no module $module in the frozen source" >&2; exit 2; }

# The other units are read as well, and the macro wrappers are kept as
# black boxes, so both versions instantiate the same cells
others=$(ls rtl/*.sv | grep -v -e "^rtl/csr_pkg.sv$" -e "^rtl/$module.sv$" | tr "\n" " ")

# Both versions have the same registers, so equal next states and
# outputs from equal states prove them equal in every cycle
cat > "$out/equiv.ys" <<SCRIPT
read_slang -D SYNTHESIS --ignore-assertions rtl/csr_pkg.sv $others sim/macros/*.v $out/frozen.sv $new --top ${module}_frozen --top $module
setattr -mod -unset top *
blackbox csr_mem_*
proc
flatten
memory
opt_clean
async2sync
equiv_make ${module}_frozen $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT

if ! yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1; then
  if grep -q "unproven \$equiv cells in 'equiv_status" "$out/equiv.log"; then
    grep -o "Found [0-9]* unproven \$equiv cells" "$out/equiv.log" | tail -1
    echo "FROZEN_EQUIV FAIL $module"
    exit 1
  fi
  tail -5 "$out/equiv.log" >&2
  echo "frozen_equiv: cannot run: yosys stopped" >&2
  exit 2
fi
grep -q "Equivalence successfully proven" "$out/equiv.log" \
  || { echo "frozen_equiv: cannot run: no verdict in the log" >&2; exit 2; }
grep "are proven and 0 are unproven" "$out/equiv.log" | sed 's/^ *//'
echo "FROZEN_EQUIV PASS $module"
