# Another title
1s/^/Changed /
