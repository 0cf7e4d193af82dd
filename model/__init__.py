"""Huambo-RBF reference model."""
