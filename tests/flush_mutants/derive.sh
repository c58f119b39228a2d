#!/usr/bin/env bash
# Flush mutants in a copy of the RTL
# Usage: derive.sh MUTANT DEST, with MUTANT design, 103 or 107. DEST/rtl receives a copy of rtl/ in
# which the ingress FIFO of one slice instance carries the mutant, as sign-off mutates the flattened top.
# With FLUSH_MUTANTS_NO_EDIT=1 the copies are renamed but not mutated, a control that must survive.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$1
dest=$2

rm -rf "$dest/rtl"
mkdir -p "$dest"
cp -r "$root/rtl" "$dest/rtl"
[ "$mutant" = design ] && exit 0

case $mutant in
  103)
    name=write_active
    slice=u_slice_0
    edit='assign write_enable = wr_valid & write_active & ~write_full;|assign write_enable = wr_valid \& 1'"'"'b1 \& ~write_full;'
    ;;
  107)
    name=leave
    slice=u_slice_3
    edit='assign write_leave_flush = wr_rst_n & read_ack_at_write|assign write_leave_flush = 1'"'"'b1 \& read_ack_at_write'
    ;;
  *)
    echo "flush mutants: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

# Fail when an edit matches nothing, or more than once
apply() {
  local file=$1 pattern=$2 replacement=$3
  local count
  count=$(grep -c -F -e "$pattern" "$file")
  if [ "$count" != 1 ]; then
    echo "flush mutants: '$pattern' matches $count lines of $file, expected 1" >&2
    exit 1
  fi
  sed -i -e "s|$replacement|" "$file"
}

# Mutate a renamed copy of the FIFO
fifo=$dest/rtl/async_fifo_$name.sv
cp "$root/rtl/async_fifo.sv" "$fifo"
apply "$fifo" 'module async_fifo #(' 'module async_fifo #(|module async_fifo_'"$name"' #('
if [ "${FLUSH_MUTANTS_NO_EDIT:-0}" = 1 ]; then
  echo "flush mutants: mutant $mutant left unmutated (FLUSH_MUTANTS_NO_EDIT=1)"
else
  apply "$fifo" "${edit%%|*}" "$edit"
fi

# Use it as the ingress FIFO of a renamed slice
slice_file=$dest/rtl/rxpcs_slice_$name.sv
cp "$root/rtl/rxpcs_slice.sv" "$slice_file"
apply "$slice_file" 'module rxpcs_slice' 'module rxpcs_slice|module rxpcs_slice_'"$name"
sed -i -z -e 's|async_fifo #(\(\n[^\n]*\n[^\n]*\n  ) u_ingress_fifo (\)|async_fifo_'"$name"' #(\1|' "$slice_file"
if ! grep -q "^  async_fifo_$name #($" "$slice_file"; then
  echo "flush mutants: the ingress FIFO of $slice_file was not replaced" >&2
  exit 1
fi

# Put the slice in its place in the top
apply "$dest/rtl/rxpcs_top.sv" "rxpcs_slice $slice (" "rxpcs_slice $slice (|rxpcs_slice_$name $slice ("
echo "flush mutants: mutant $mutant in $slice.u_ingress_fifo of $dest/rtl"
