"""Reference model of the PCA engine."""
