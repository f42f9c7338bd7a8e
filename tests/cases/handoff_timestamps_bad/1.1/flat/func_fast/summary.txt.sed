# Another setup slack
s/^(SETUP_WORST [0-9.]+)$/\19/
