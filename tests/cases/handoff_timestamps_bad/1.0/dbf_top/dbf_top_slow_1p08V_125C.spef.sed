# Another extraction date
3s/^\*DATE .*/*DATE "12:34:56 Friday December 25, 2026"/
