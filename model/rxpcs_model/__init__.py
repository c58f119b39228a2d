"""Daloa-RXPCS reference model."""
