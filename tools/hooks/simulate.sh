#!/bin/sh
set -eu

list=$1
top=$2
seed=$3
shift 3

words=""
for word in "$@"; do
    case $word in
        +*) words="$words $word" ;;
        *=*) words="$words -G $word" ;;
        *) echo "simulate.sh: cannot read '$word'" >&2; exit 2 ;;
    esac
done

# shellcheck disable=SC2086
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 2 --timescale 1ns/1ps $words
