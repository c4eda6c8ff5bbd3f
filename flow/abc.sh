#!/bin/sh
# ABC for Yosys, with its carriage returns turned into line ends. Yosys 0.69 loses the end marker of
# an ABC run after the progress lines that upsize and dnsize end with a carriage return, and then waits forever.
yosys-abc "$@" | stdbuf -o0 tr '\r' '\n'
