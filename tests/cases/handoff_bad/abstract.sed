# Move beam_data[0] by one track and drop the TopMetal1 obstruction
/^  PIN beam_data\[0\]$/,/^  END beam_data\[0\]$/s/RECT  0 \([0-9.]*\) 0.72 /RECT  0.48 \1 1.2 /
/^    LAYER TopMetal1 ;$/{
N
d
}
