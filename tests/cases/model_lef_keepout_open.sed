# Abstract whose M7 obstruction stops 30 um above the south edge, over the monitor keep-out
/^    LAYER M7 ;$/{
n
s/RECT 0 0 /RECT 0 30 /
}
