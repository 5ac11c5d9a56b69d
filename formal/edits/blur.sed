s/assert (\$onehot0(\(.*\)))$/assert ($countones(\1) <= 1)/
