#!/bin/sh
# ==============================================================================
# prepare_swap.sh    Make memory and swap reach what a whole sign-off run needs
# ==============================================================================
#
# Usage: prepare_swap.sh NEEDED_GB SWAP_DIR
#
# Where the machine's memory and active swap together fall short of NEEDED_GB,
# a swap file of the missing size is made in SWAP_DIR and enabled. The script
# says what it found and what it did, and exits non-zero, with the reason, where
# it cannot: not root, too little disk, or a swap file that the kernel refuses.

set -u

needed_gb=$1
swap_dir=$2

kb() { awk -v key="$1:" '$1 == key { print $2 }' /proc/meminfo; }

memory_kb=$(kb MemTotal)
swap_kb=$(kb SwapTotal)
have_kb=$((memory_kb + swap_kb))
needed_kb=$((needed_gb * 1024 * 1024))

echo "prepare swap: memory $((memory_kb / 1048576)) GB, active swap $((swap_kb / 1048576)) GB, a whole run needs $needed_gb GB"

if [ "$have_kb" -ge "$needed_kb" ]; then
    echo "prepare swap: enough, nothing added"
    exit 0
fi

missing_gb=$(( (needed_kb - have_kb + 1048575) / 1048576 ))
file=$swap_dir/signoff-swap-${missing_gb}G.img

if [ "$(id -u)" -ne 0 ]; then
    echo "prepare swap: FAILED: $missing_gb GB of swap are missing and only root can add a swap file"
    exit 1
fi

mkdir -p "$swap_dir" || { echo "prepare swap: FAILED: cannot make $swap_dir"; exit 1; }

if [ ! -f "$file" ]; then
    free_kb=$(df -Pk "$swap_dir" | awk 'NR == 2 { print $4 }')
    if [ "$free_kb" -lt $(( (missing_gb + 10) * 1048576 )) ]; then
        echo "prepare swap: FAILED: $missing_gb GB of swap are missing and $swap_dir has $((free_kb / 1048576)) GB free (10 GB are kept)"
        exit 1
    fi
    echo "prepare swap: making $file of $missing_gb GB"
    if ! fallocate -l "${missing_gb}G" "$file" 2>/dev/null; then
        dd if=/dev/zero of="$file" bs=1M count=$((missing_gb * 1024)) status=none \
            || { rm -f "$file"; echo "prepare swap: FAILED: cannot write $file"; exit 1; }
    fi
    chmod 600 "$file"
    mkswap "$file" > /dev/null || { rm -f "$file"; echo "prepare swap: FAILED: mkswap refused $file"; exit 1; }
fi

if grep -q "^$file " /proc/swaps; then
    echo "prepare swap: FAILED: $file is already enabled and memory and swap still fall short"
    exit 1
fi

if ! swapon "$file"; then
    echo "prepare swap: FAILED: the kernel refused swap file $file"
    exit 1
fi

swap_kb=$(kb SwapTotal)
echo "prepare swap: enabled $file; memory and swap now $(( (memory_kb + swap_kb) / 1048576 )) GB"
echo "prepare swap: the file stays enabled after the run; swapoff $file and remove it to take it back"
